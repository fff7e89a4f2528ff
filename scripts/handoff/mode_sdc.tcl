# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN AND MODE
# The mode's constraints are read on the routed design and written out
# whole, so the hand-off SDC needs none of the project's own files.
read_def $::env(DEF)
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)
puts "[file tail $::env(MODE_SDC)]: [llength [all_clocks]] clocks, written to [file tail $::env(OUT_SDC)]"
