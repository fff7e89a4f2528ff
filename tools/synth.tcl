set top $::env(TOP)
set out $::env(SYNTH_DIR)

# LIBRARIES
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF) {*}$::env(MACRO_LEFS)
set_thread_count $::env(THREADS)

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)

# Logic is optimised across module borders, and the hierarchy is kept only to
# give every cell the path of the module that holds it
set_keep_hierarchy -all -across

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal
# ones too, so that the comparison of the layout with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
