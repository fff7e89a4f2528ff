# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
# The parasitics come before the constraints, so that the port budgets
# find the mean clock arrival of the routed tree with its extracted wires.
read_def $::env(DEF)
read_spef $::env(SPEF)

# MODE
# With the tree marked as built the constraints propagate every clock and
# count the port budgets from a register at the mean arrival. The mode's
# constraints are then written out whole, so the hand-off SDC needs none of
# the project's own files.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)
puts "[file tail $::env(MODE_SDC)]: [llength [all_clocks]] clocks, written to [file tail $::env(OUT_SDC)]"
