# TOP GATES
# Held firm while the tree was built, free again for legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [$inst findITerm GCLK] != "NULL" } {
    $inst setPlacementStatus PLACED
  }
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
