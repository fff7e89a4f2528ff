set corner $::env(CORNER)
set mode $::env(MODE)
set label "timing $corner $mode"
set failures 0

# LIBRARIES AND LAYOUT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction for this corner alone, with the flow's rules and the
# capacitance scaled to the corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(RC_SCALE) -gndc_factor $::env(RC_SCALE)
set spef [file join $::env(OUT_DIR) $corner.$mode.spef]
write_spef $spef
read_spef $spef
file delete $spef

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
if { $setup < 0 || $hold < 0 } {
  puts "$label: FAIL, negative slack"
  incr failures
}

# CLOCKED REGISTERS
# Every register clock pin must see a clock, also where a spare gate now
# takes its clock from another branch.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { [sta::pin_case_logic_value $pin] in {0 1} } {
    continue
  }
  if { [get_property $pin clocks] == {} } {
    lappend unclocked [get_full_name $pin]
  }
}
puts "$label: [llength $unclocked] register clock pins without a clock"
if { $unclocked != {} } {
  puts "$label: FAIL, no clock at [lrange $unclocked 0 9]"
  incr failures
}

# TOUCHED NETS
# Worst slew, load and fanout of each net that the change touched, against
# the limits of the constraints and of Liberty, as the timer reads them
proc check_values { text key } {
  set values {}
  foreach { match value } [regexp -all -inline -line "^$key\\s+(-?\[0-9.\]+)" $text] {
    lappend values $value
  }
  return $values
}

set worst [dict create slew 0.0 slew_net "" capacitance 0.0 capacitance_net "" fanout 0 fanout_net ""]
set limit_slack ""
set touched {}
if { [info exists ::env(TOUCHED_NETS)] && $::env(TOUCHED_NETS) ne "" } {
  set stream [open $::env(TOUCHED_NETS)]
  set touched [regexp -all -inline {\S+} [read $stream]]
  close $stream
}
foreach name $touched {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    puts "$label: FAIL, touched net $name is not in the layout"
    incr failures
    continue
  }
  sta::redirect_string_begin
  report_check_types -net $net -max_slew -max_capacitance -max_fanout -verbose -digits 4
  set text [sta::redirect_string_end]
  set slacks [check_values $text Slack]
  if { $slacks == {} } {
    puts "$label: FAIL, no limit read for $name"
    incr failures
    continue
  }
  foreach key { slew capacitance fanout } {
    set value [lindex [lsort -real -decreasing [check_values $text $key]] 0]
    if { $value ne "" && $value > [dict get $worst $key] } {
      dict set worst $key $value
      dict set worst ${key}_net $name
    }
  }
  foreach slack $slacks {
    if { $limit_slack eq "" || $slack < $limit_slack } {
      set limit_slack $slack
    }
  }
  if { [lindex [lsort -real $slacks] 0] < 0 } {
    puts "$label: FAIL, limit broken on $name"
    puts $text
    incr failures
  }
}
puts [format "%s: %d touched nets, worst slew %.3f ns (%s), load %.4f pF (%s), fanout %d (%s), least limit slack %s" \
  $label [llength $touched] [dict get $worst slew] [dict get $worst slew_net] [dict get $worst capacitance] \
  [dict get $worst capacitance_net] [dict get $worst fanout] [dict get $worst fanout_net] \
  [expr { $limit_slack eq "" ? "none" : $limit_slack }]]
if { [dict get $worst slew] > $::env(SLEW_RULE) } {
  puts "$label: FAIL, slew above the $::env(SLEW_RULE) ns rule"
  incr failures
}

# LIMITS OVER THE DESIGN
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] }]
puts "$label: $limits slew, capacitance and fanout violations in the design"
if { $limits > 0 } {
  incr failures
}

# CLOCK PINS THAT CHANGED
# Clock arrival at each changed clock pin, and at the registers behind it
# where it is a clock gate's input
if { [info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) ne "" } {
  set stream [open $::env(CLOCK_PINS)]
  set names [regexp -all -inline {\S+} [read $stream]]
  close $stream
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts [format "%s: clock pin %s, %s, arrival %s ns" $label $name [join $clocks {, }] [get_property $pin arrival_max_rise]]
    set inst [get_cells -of_objects $pin]
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      foreach sink [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        if { [get_property $sink is_register_clock] } {
          set clocks [lmap clock [get_property $sink clocks] { get_name $clock }]
          puts [format "%s:   sink %s, %s, arrival %s ns" $label [get_full_name $sink] [join $clocks {, }] \
            [get_property $sink arrival_max_rise]]
          if { $clocks == {} } {
            puts "$label: FAIL, no clock through [get_full_name $inst]"
            incr failures
          }
        }
      }
    }
  }
}

if { $failures } {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
exit 0
