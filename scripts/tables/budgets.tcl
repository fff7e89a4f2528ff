# PORT BUDGETS OF ONE MODE
# Reads a mode's constraints in plain Tcl, with the constraint commands
# that the tables need recorded and the rest accepted as they stand, and
# prints one line for each clock, held port and external delay.
if { $argc != 1 } {
  puts stderr "usage: tclsh budgets.tcl MODE.sdc"
  exit 2
}

proc get_ports { patterns } {
  return $patterns
}

proc get_clocks { patterns } {
  return $patterns
}

proc option { words name } {
  set index [lsearch -exact $words $name]
  if { $index < 0 } {
    return ""
  }
  return [lindex $words [expr { $index + 1 }]]
}

proc create_clock { args } {
  puts "clock [option $args -name] [option $args -period] [lindex $args end]"
}

proc set_case_analysis { value ports } {
  foreach port $ports {
    puts "case $port $value"
  }
}

proc external_delay { direction words } {
  set bound [expr { "-max" in $words ? "max" : "min" }]
  set delay [lindex $words [expr { [lsearch -exact $words -$bound] + 1 }]]
  foreach port [lindex $words end] {
    puts "$direction $port [option $words -clock] $bound $delay"
  }
}

proc set_input_delay { args } {
  external_delay input $args
}

proc set_output_delay { args } {
  external_delay output $args
}

# The sign-off helper gives each budget the clock's mean arrival, which
# only a timing session has, so the clock alone stands in for it here.
proc at_mean_arrival { clock } {
  return [list -clock $clock]
}

foreach command { set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load
                  set_max_delay set_false_path set_max_transition all_clocks all_inputs all_outputs current_design } {
  proc $command { args } {}
}

rename source tcl_source
proc source { path } {
  if { [file tail $path] == "sdc.tcl" && [file pathtype $path] == "absolute" } {
    return
  }
  uplevel #0 [list tcl_source $path]
}

source [lindex $argv 0]
