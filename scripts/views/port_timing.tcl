# PORT TIMING OF THE ROUTED LAYOUT
# Setup and hold at every input and clock-to-output at every output, each
# against the clock that captures or launches it, on the extracted layout.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# FUNCTIONAL MODE CONSTRAINTS
# As for the timing models, without the slow library's driving cells, so
# that ports and clocks switch ideally.
proc constraint_lines { path } {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  foreach line $lines {
    if { [regexp {^\s*set_driving_cell\s} $line] } {
      continue
    } elseif { [regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] == "relative" } {
      set kept [concat $kept [constraint_lines $sourced]]
    } else {
      lappend kept $line
    }
  }
  return $kept
}

set constraints [file join $::env(OUT_DIR) $::env(CORNER).sdc]
set target [open $constraints w]
puts $target [join [constraint_lines $::env(SDC)] "\n"]
close $target

# The tree is not marked as built, so the budgets count from the clock
# edge, and they are replaced below.
read_sdc $constraints
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_load $::env(LOAD_PF) [all_outputs]

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
    lappend inputs $port
  }
}
set outputs [all_outputs]
proc clear_delays { inputs outputs } {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}
clear_delays $inputs $outputs

# Each clock in turn launches every input and captures every output at
# its own edge with no external delay, so that a path's arrival is the
# port's own delay. The reset inputs are bounded by a maximum delay, and
# their paths are taken against the clock at their flops as well.
set report [open [file join $::env(OUT_DIR) $::env(CORNER).txt] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach {check bound} {max setup min hold} {
      set ends [find_timing_paths -from $port -to $clock -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if { $check == "max" } {
          set value [expr { $arrival + $margin - $latency }]
        } else {
          set value [expr { $latency + $margin - $arrival }]
        }
        puts $report [format "%s %s %s %.5f" [get_full_name $port] $bound $name $value]
      }
    }
  }
  clear_delays $inputs $outputs
}

# A model's delay arcs are nominal, because the chip derates them as the
# delays of one cell. Clock-to-output is therefore timed without derates.
foreach kind { -cell_delay -net_delay } {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach {check bound} {max output_max min output_min} {
      set ends [find_timing_paths -from $clock -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if { [$end is_path_delay] } {
          continue
        }
        puts $report [format "%s %s %s %.5f" [get_full_name $port] $bound $name [sta::time_sta_ui [$end data_arrival_time]]]
      }
    }
  }
  clear_delays $inputs $outputs
}
close $report
puts "port timing: [llength $inputs] inputs and [llength $outputs] outputs at the $::env(CORNER) corner"
