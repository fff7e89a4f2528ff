set workload $::env(WORKLOAD)
set prefix $::env(REPORT_PREFIX)
set failures {}

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
# A routed design comes as DEF with its extracted parasitics and the built
# tree, so its clocks are propagated. A placed design gets wire estimates
# from its placement and ideal clocks. A synthesized netlist has no wires,
# so only pin loads count.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set design $::env(DEF)
  read_def $design
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set wires "extracted, one nominal extraction ([file tail $::env(SPEF)])"
  set clocks "propagated"

  # Every driver with a load must have its wires from the extraction. Unused
  # SRAM outputs drive nets without a load or a wire, so they are let through.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set heading_lines [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers\.$}]
  if {[llength $heading_lines] != 2} {
    lappend failures "parasitics: no annotation counts in the timer's report"
  }
  set unloaded 0
  foreach line $annotation {
    set text [string trim $line]
    if {$text eq "" || [regexp {^Found \d+ } $text]} {
      continue
    }
    set pin [get_pins -quiet $text]
    if {$pin eq ""} {
      set pin [get_ports -quiet $text]
    }
    if {$pin eq ""} {
      lappend failures "parasitics: unparsed line of the annotation report: $text"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } else {
      lappend failures "parasitics: $text drives a load but has no extracted wires"
    }
  }
  puts "parasitics: $unloaded drivers without a load have no extracted wires"
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set design $::env(DEF)
  read_def $design
  read_sdc $::env(SDC)
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set wires "placement estimate"
  set clocks "ideal"
} else {
  set design $::env(NETLIST)
  read_verilog $design
  link_design $::env(TOP)
  read_sdc $::env(SDC)
  set wires "none"
  set clocks "ideal"
}

# ACTIVITY
# The simulator writes one SAIF entry per net of the flat netlist, while the
# timer takes activity per cell pin, so every pin of a net gets its net's entry.
set saif $::env(SAIF)
set scope [split $::env(SCOPE) /]
set path {}
set depth_of_nets -1
set duration ""
set tick_ns ""
set unit_ns [dict create fs 1e-6 ps 1e-3 ns 1.0 us 1e3 ms 1e6 s 1e9]
array set toggles {}
array set high {}
array set unknown {}
set stream [open $saif]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $text]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s*\)$} $text -> count unit]} {
    set tick_ns [expr {$count * [dict get $unit_ns $unit]}]
    continue
  }
  if {[regexp {^\(DURATION\s+(\d+)\s*\)$} $text -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)$} $text -> name]} {
    lappend path [string map {\\ {}} $name]
    continue
  }
  if {$text eq "(NET"} {
    set depth_of_nets [llength $path]
    continue
  }
  if {$text eq ")"} {
    if {$depth_of_nets >= 0} {
      set depth_of_nets -1
    } elseif {[llength $path] > 0} {
      set path [lrange $path 0 end-1]
    }
    continue
  }
  if {$depth_of_nets >= 0 && [regexp {^\((\S+)((?:\s+\([A-Z0-9]+\s+\d+\))+)\)$} $text -> name fields]} {
    if {$path ne $scope} {
      continue
    }
    set net [string map {\\ {}} $name]
    foreach {whole key value} [regexp -all -inline {\(([A-Z0-9]+)\s+(\d+)\)} $fields] {
      set entry($key) $value
    }
    foreach key {T1 TX TC} {
      if {![info exists entry($key)]} {
        lappend failures "activity: $saif:$line_number: no $key for net $net"
        set entry($key) 0
      }
    }
    set toggles($net) $entry(TC)
    set high($net) $entry(T1)
    set unknown($net) $entry(TX)
    array unset entry
    continue
  }
  lappend failures "activity: $saif:$line_number: unparsed line: $text"
}
close $stream
if {$duration eq "" || $tick_ns eq "" || $duration == 0} {
  lappend failures "activity: $saif has no TIMESCALE or no DURATION"
  set duration 1
  set tick_ns 1.0
}
set window_ns [expr {$duration * $tick_ns}]
if {[array size toggles] == 0} {
  lappend failures "activity: no net of scope $::env(SCOPE) in $saif"
}

# Supply nets and their pins have no entry, as the netlist that ran has none
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [string map {\\ {}} [$net getName]]
  }
}
set annotated 0
set missing {}
set mostly_unknown 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set name [string map {\\ {}} [get_full_name $net]]
  if {[llength $pins] == 0 || $name in $supplies} {
    continue
  }
  if {![info exists toggles($name)]} {
    lappend missing $name
    continue
  }
  set density [expr {$toggles($name) / $window_ns}]
  set duty [expr {double($high($name)) / $duration}]
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated
  if {$unknown($name) > 0.5 * $duration} {
    incr mostly_unknown
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {![info exists toggles($name)] && $name ni $supplies} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend failures "activity: [llength $missing] nets or ports of the design have no entry in $saif, such as [lrange $missing 0 4]"
}

# POWER
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macro_total [lindex [sta::design_power $scene] 19]
set sram_total 0.0
set sram_count 0
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [string map {\\ {}} [$inst getName]]
    set sram_total [expr {$sram_total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    incr sram_count
  }
}
if {abs($sram_total - $macro_total) > 0.01 * $total} {
  lappend failures "power: the macro group ($macro_total W) differs from the sum of the SRAM instances ($sram_total W)"
}
set cells_total [expr {$total - $sram_total}]

set report [open $prefix.power.rpt w]
puts $report "workload $workload"
puts $report "design $design"
puts $report "wires $wires"
puts $report "clocks $clocks"
puts $report "activity $saif"
puts $report "scope $::env(SCOPE)"
puts $report "window_ns [format %.0f $window_ns]"
puts $report "nets_annotated $annotated"
puts $report "nets_mostly_unknown $mostly_unknown"
puts $report "sram_instances $sram_count"
close $report
report_power -digits 4 >> $prefix.power.rpt
set report [open $prefix.power.rpt a]
puts $report "sram_power_w [format %.6e $sram_total]"
puts $report "standard_cell_power_w [format %.6e $cells_total]"
close $report

# CLOCK TREE
# Buffers and inverters found by walking back from the clock pin of every
# register and SRAM through clock gates to the clock ports
array set tree_cells {}
array set walked {}
set pending [all_registers -edge_triggered -clock_pins]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set pin [lindex $pending $index]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[info exists walked($name)]} {
    continue
  }
  set walked($name) 1
  set master [get_lib_cells -of_objects $cell]
  if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
    set tree_cells($name) 1
    lappend pending [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  } else {
    set clock_input [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_input] == 1} {
      lappend pending $clock_input
    }
  }
}
set tree_total 0.0

# TREE BY SOURCE
# Each tree cell counts under the clock gate or port above it, through
# buffers and inverters, so that a gate's trunk and its branches show apart
# from the registers it clocks.
array set tree_source {}
set tree_rows {}
foreach name [array names tree_cells] {
  set cell [get_cells $name]
  set source ""
  for {set step 0} {$step < 64 && $source eq ""} {incr step} {
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set net [get_nets -quiet -of_objects $input]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
    if {$driver eq ""} {
      set port [expr {$net eq "" ? "" : [get_ports -quiet -of_objects $net]}]
      set source [expr {$port eq "" ? "(undriven)" : "port [get_full_name $port]"}]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {!([get_property $master is_buffer] || [get_property $master is_inverter])} {
      set source [string map {\\ {}} [get_full_name $cell]]
    }
  }
  if {![info exists tree_source($source)]} {
    set tree_source($source) [list 0 0.0]
  }
  set power [lindex [sta::instance_power [get_cells $name] $scene] 3]
  lassign $tree_source($source) count sum
  set tree_source($source) [list [expr {$count + 1}] [expr {$sum + $power}]]
  lappend tree_rows [list $name [get_full_name [get_lib_cells -of_objects [get_cells $name]]] $source $power]
}
set table [open $prefix.tree.rpt w]
puts $table [format "%-56s %7s %10s" "clock source" "buffers" "power (uW)"]
foreach {source entry} [lsort -stride 2 -index {1 1} -real -decreasing [array get tree_source]] {
  lassign $entry count sum
  puts $table [format "%-56s %7d %10.3f" $source $count [expr {$sum * 1e6}]]
}
puts $table ""
puts $table [format "%-48s %-14s %-56s %10s" "tree cell" "cell" "clock source" "power (uW)"]
foreach row [lsort -index 3 -real -decreasing $tree_rows] {
  lassign $row name master source power
  puts $table [format "%-48s %-14s %-56s %10.3f" $name [lindex [split $master /] end] $source [expr {$power * 1e6}]]
}
close $table

# CONSUMERS
# Power by module instance, with every module also counted in the unit two
# levels down from the top that holds it
array set by_module {}
array set by_unit {}
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  set path [lrange [split [string map {\\ {}} [get_full_name $inst]] .] 0 end-1]
  set module [expr {[llength $path] ? [join $path .] : "(top)"}]
  set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top)"}]

  # The clock tree counts on its own, and other cells that the layout adds
  # at the top go by their kind (input, output, ...)
  if {[info exists tree_cells([string map {\\ {}} [get_full_name $inst]])]} {
    set module "(clock tree)"
    set unit "(clock tree)"
    set tree_total [expr {$tree_total + $power}]
  } elseif {$unit eq "(top)"} {
    regsub {[_0-9]*$} [string map {\\ {}} [get_full_name $inst]] "" kind
    set unit "(top) $kind"
  }
  foreach {table key} [list by_module $module by_unit $unit] {
    if {![info exists ${table}($key)]} {
      set ${table}($key) 0.0
    }
    set ${table}($key) [expr {[set ${table}($key)] + $power}]
  }
}

set table [open $prefix.modules.rpt w]
puts $table [format "%-64s %12s %7s" "unit" "power (uW)" "share"]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing [array get by_unit]] {
  puts $table [format "%-64s %12.3f %6.1f%%" $unit [expr {$power * 1e6}] [expr {100.0 * $power / $total}]]
}
puts $table ""
puts $table [format "%-64s %12s %7s" "module instance" "power (uW)" "share"]
foreach {module power} [lsort -stride 2 -index 1 -real -decreasing [array get by_module]] {
  puts $table [format "%-64s %12.3f %6.1f%%" $module [expr {$power * 1e6}] [expr {100.0 * $power / $total}]]
}
close $table

# Registers by the clock gate or clock port that clocks them, through
# buffers and inverters. The SRAMs have their own gates and are left out here.
array set by_clock {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set register [get_cells -of_objects $clock_pin]
  if {[string map {\\ {}} [get_full_name $register]] in $sram_names} {
    continue
  }
  set source ""
  set pin $clock_pin
  for {set step 0} {$step < 64 && $source eq ""} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set source "(unconnected)"
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      set source [expr {$port eq "" ? "(undriven)" : "port [get_full_name $port]"}]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
      continue
    }
    set source [string map {\\ {}} [get_full_name $cell]]
    set source_cell($source) $cell
  }
  if {![info exists by_clock($source)]} {
    set by_clock($source) [list 0 0.0]
  }
  lassign $by_clock($source) count sum
  set by_clock($source) [list [expr {$count + 1}] [expr {$sum + [lindex [sta::instance_power $register $scene] 3]}]]
}

# A gate's open share is the part of its clock edges that it passes
set rows {}
foreach source [array names by_clock] {
  lassign $by_clock($source) count registers
  set own 0.0
  set open "-"
  if {[info exists source_cell($source)]} {
    set gate $source_cell($source)
    set own [lindex [sta::instance_power $gate $scene] 3]
    set input [get_pins -of_objects $gate -filter "is_clock==1"]
    set output [get_pins -of_objects $gate -filter "direction==output"]
    if {[llength $input] == 1 && [llength $output] == 1} {
      set in_net [string map {\\ {}} [get_full_name [get_nets -of_objects $input]]]
      set out_net [string map {\\ {}} [get_full_name [get_nets -of_objects $output]]]
      if {[info exists toggles($in_net)] && [info exists toggles($out_net)] && $toggles($in_net) > 0} {
        set open [format "%.1f%%" [expr {100.0 * $toggles($out_net) / $toggles($in_net)}]]
      }
    }
  }
  lappend rows [list $source $count [expr {$own + $registers}] $own $registers $open]
}
set table [open $prefix.clocks.rpt w]
puts $table [format "%-56s %9s %10s %10s %10s %7s" "clock source" "registers" "total (uW)" "gate (uW)" "regs (uW)" "open"]
foreach row [lsort -index 2 -real -decreasing $rows] {
  lassign $row source count sum own registers open
  puts $table [format "%-56s %9d %10.3f %10.3f %10.3f %7s" $source $count [expr {$sum * 1e6}] \
    [expr {$own * 1e6}] [expr {$registers * 1e6}] $open]
}
close $table

# SUMMARY
set summary [format "%s: standard cells %.4f mW (clock tree %.4f mW, %d cells), SRAM %.4f mW, total %.4f mW (%s, wires %s, clocks %s, activity %s over %.1f us, %d nets)" \
  $workload [expr {$cells_total * 1e3}] [expr {$tree_total * 1e3}] [array size tree_cells] [expr {$sram_total * 1e3}] \
  [expr {$total * 1e3}] [file tail $design] $wires $clocks [file tail $saif] [expr {$window_ns / 1e3}] $annotated]
set stream [open $prefix.summary w]
puts $stream $summary
close $stream
puts $summary

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL ... [expr {[llength $failures] - 20}] more"
  }
  file delete $prefix.power.rpt $prefix.summary
  exit 1
}
exit 0
