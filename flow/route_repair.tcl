# REPAIR ON THE ROUTED WIRES
# Routed wires into the SRAM inputs come out lighter than their global
# routes, and took up to 0.09 ns of the hold margin of global routing
# (route-01), while detours can make a weak driver's net far longer than
# its estimate (route-03). Slew, capacitance and hold are timed again on
# extracted parasitics, and the cells that change are placed in the gaps
# and routed in place. The delay cells of the port gates are fitted on the
# same parasitics first, and again on the new wires.
source [file join [file dirname [info script]] port_fit.tcl]
set ::port_fit_goal 0.18
set port_gates [concat [port_fit_gates] [port_fit_registers]]

set spef [file join $::env(RESULTS_DIR) 5_2_route.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
port_fit_round $port_gates 0.0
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

# PORT GATES ON THE ROUTED WIRES
# The fit is repeated on the new wires, at most three times, while a gate
# or its registers lie more than the goal from the mean. The goal leaves
# 0.12 ns of the port skew limit for the final extraction and sign-off's
# corners. Each round moves only delay cells, and hold into the gate
# enables is repaired with them.
for { set round 1 } { $round <= 4 } { incr round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set worst [port_fit_report $port_gates "routed $round"]
  if { $round == 4 || $worst <= $::port_fit_goal } {
    break
  }
  global_route -start_incremental
  set changed [port_fit_round $port_gates $::port_fit_goal]
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  if { [check_antennas] } {
    repair_antennas
    detailed_route {*}$::all_args
  }
  if { $changed == 0 } {
    break
  }
}

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
