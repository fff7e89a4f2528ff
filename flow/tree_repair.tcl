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

# PORT GATE DELAY
# A split port gate still arrives ahead of its registers by its own delay
# and that of the repeaters below it, and a few of them end up more than
# the port skew limit ahead of the mean arrival. Buffers go in front of the
# gate's clock pin, one at a time, until the gate and its latest register
# sit evenly about a point 0.11 ns ahead of the mean. The offset allows for
# the extracted wires, on which the registers come out about 0.1 ns later
# and the gates up to 0.07 ns earlier than the placement estimate gives.
# Hold into the gate's enable shrinks by the inserted delay and is
# repaired below. A clock with a wider limit than 0.3 ns (ring_clk) gets
# no buffer while its family lies within the extra room.
proc mean_arrival { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_offset 0.11
set means {}
foreach gate_name $::port_gate_names {
  set gate [$block findInst $gate_name]
  set clock_pin [get_pins $gate_name/CLK]
  set clock_name [get_name [lindex [get_property $clock_pin clocks] 0]]
  if { ![dict exists $means $clock_name] } {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      if { [[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock] } {
        continue
      }
      set sum [expr { $sum + [mean_arrival $pin] }]
      incr count
    }
    dict set means $clock_name [expr { $sum / $count }]
  }
  set mean [dict get $means $clock_name]
  set registers {}
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set base [string map {. _ \\ {} [ _ ] _} $gate_name]
  set room [expr { max(0.02 * [get_property [get_clocks $clock_name] period], 0.3) - 0.3 }]
  for { set step 0 } { $step < 8 } { incr step } {
    set early [expr { [mean_arrival $clock_pin] - $mean }]
    set late [tcl::mathfunc::max {*}[lmap pin $registers {expr { [mean_arrival $pin] - $mean }}]]
    if { $early + $late >= -2 * $centre_offset || max(abs($early), abs($late)) <= $room } {
      break
    }
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $clock_pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name ${base}_delay_$step -net_name ${base}_delay_${step}_net
    estimate_parasitics -placement
  }
  puts [format "Port gate delay: %s behind %d buffers at %+.3f ns, registers up to %+.3f ns" \
    $gate_name $step $early $late]
}
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
