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
# Worst slew, load and fanout of each net that the change touched, and the
# least slack to the limits of the constraints and of Liberty, as the timer
# reads them. A net left with its driver alone has a slew check only.
proc section_value { text section key } {
  set start [string first $section $text]
  if { $start < 0 } {
    return ""
  }
  set rest [string range $text [expr { $start + [string length $section] }] end]
  set next [string first "\n\nmax " $rest]
  if { $next >= 0 } {
    set rest [string range $rest 0 $next]
  }
  if { [regexp -line "^$key\\s+(-?\[0-9.\]+)" $rest match value] } {
    return $value
  }
  return ""
}

set kinds { slew "max slew" capacitance "max capacitance" fanout "max fanout" }
set worst [dict create]
set least [dict create]
foreach { kind section } $kinds {
  dict set worst $kind [list 0 ""]
  dict set least $kind [list "" ""]
}
# Names in the file that an environment variable gives, none where it is unset
proc listed_names { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    return {}
  }
  set stream [open $::env($name)]
  set names [regexp -all -inline {\S+} [read $stream]]
  close $stream
  return $names
}

set touched [listed_names TOUCHED_NETS]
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
  set read 0
  foreach { kind section } $kinds {
    set value [section_value $text $section $kind]
    set slack [section_value $text $section Slack]
    if { $value eq "" || $slack eq "" } {
      continue
    }
    incr read
    if { $value > [lindex [dict get $worst $kind] 0] } {
      dict set worst $kind [list $value $name]
    }
    set before [lindex [dict get $least $kind] 0]
    if { $before eq "" || $slack < $before } {
      dict set least $kind [list $slack $name]
    }
    if { $slack < 0 } {
      puts "$label: FAIL, $section broken on $name"
      puts $text
      incr failures
    }
  }
  if { $read == 0 } {
    puts "$label: FAIL, no limit read for $name"
    incr failures
  }
}
puts "$label: [llength $touched] touched nets"
foreach { kind section } $kinds {
  lassign [dict get $worst $kind] value name
  lassign [dict get $least $kind] slack slack_name
  puts [format "%s: worst %s %s (%s), least slack to the limit %s (%s)" $label $kind $value $name $slack $slack_name]
}
if { [lindex [dict get $worst slew] 0] > $::env(SLEW_RULE) } {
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
foreach name [listed_names CLOCK_PINS] {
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

if { $failures } {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
exit 0
