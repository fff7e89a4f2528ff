# REPAIR ON THE ROUTED WIRES
# Routed wires into the SRAM inputs come out lighter than their global
# routes, and took up to 0.09 ns of the hold margin of global routing
# (route-01), while detours can make a weak driver's net far longer than
# its estimate (route-03). Slew, capacitance and hold are timed again on
# extracted parasitics, and the cells that change are placed in the gaps
# and routed in place.
set spef [file join $::env(RESULTS_DIR) 5_2_route.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# The flow's own detailed route leaves its options in all_args.
detailed_route {*}$::all_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$::all_args
}

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
