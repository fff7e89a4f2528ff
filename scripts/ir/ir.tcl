set out_dir $::env(OUT_DIR)
set supply_v $::env(SUPPLY_V)
set limit_pct $::env(LIMIT_PCT)
set pitch_um $::env(STRAP_PITCH)
set width_um $::env(STRAP_WIDTH)
set phases $::env(STRAP_PHASES)
file mkdir $out_dir
set failures {}

# ACTIVITY AND INSTANCE POWER
# The power script reads the routed layout, its parasitics and the
# sustained workload's activity, and ends in exit. That exit only ends the
# script here, so the grid is solved on the same instance power.
set ::power_status ""
rename exit power_script_exit
proc exit {{status 0}} {
  set ::power_status $status
  return -code return
}
source $::env(POWER_SCRIPT)
rename exit {}
rename power_script_exit exit
if {$::power_status ne "0"} {
  puts "FAIL ir: the power script ended with status '$::power_status'"
  exit 1
}

# BLOCK STRIPES
# The TopMetal1 stripes of each rail, as the layout has them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
foreach rail {VDD VSS} {
  set stripes($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL" || $net eq ""} {
    lappend failures "no net $rail in the layout"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$box yMin]) / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      lappend stripes($rail) [list $x $bottom $top]
    }
  }
  if {[llength $stripes($rail)] == 0} {
    lappend failures "no TopMetal1 stripe on $rail"
  }
}

# Worst drop in the solver's voltage file, whose every line must parse
proc file_drop {path rail supply_v} {
  if {![file exists $path]} {
    return [list "" "no voltage file $path"]
  }
  set stream [open $path]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    return [list "" "$path: unexpected header '$header'"]
  }
  set worst ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {![regexp {^[^,]+,[^,]+,[^,]+,-?[0-9.]+,-?[0-9.]+,(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)$} $line -> volts]} {
      close $stream
      return [list "" "$path: unparsed line '$line'"]
    }
    set drop [expr {$rail eq "VDD" ? $supply_v - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    return [list "" "$path: no supply pin"]
  }
  return [list $worst ""]
}

# The solver's own report of one rail, every line of it parsed
proc report_fields {text} {
  set fields [dict create]
  set section ""
  foreach line [split $text "\n"] {
    if {$line eq "" || [regexp {^\[INFO PSM-[0-9]+\] } $line]} {
      continue
    }
    if {[regexp {^#+ IR report #+$} $line]} {
      set section open
      continue
    }
    if {$section eq "open" && [regexp {^#+$} $line]} {
      set section closed
      continue
    }
    if {$section eq "open" && [regexp {^([A-Za-z ]+?)\s*: (\S+)(?: (V|W|%))?$} $line -> key value unit]} {
      dict set fields $key $value
      continue
    }
    return [list {} "unparsed line in the solver's output: '$line'"]
  }
  if {$section ne "closed"} {
    return [list {} "no complete IR report section in the solver's output"]
  }
  foreach key {Net {Supply voltage} {Worstcase IR drop} {Percentage drop}} {
    if {![dict exists $fields $key]} {
      return [list {} "the IR report has no '$key' line"]
    }
  }
  return [list $fields ""]
}

# CHIP STRAPS
# Horizontal TopMetal2 straps, each rail at the stated pitch and VSS half a
# pitch above VDD. The chip may place the block at any height under them, so
# each phase shifts the pattern by that share of the pitch. A strap feeds a
# rail where it lies wholly across one of that rail's stripes.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out_dir/ir.rpt w]
puts $report [format "%-6s %-6s %11s %6s %14s %10s" rail phase "offset um" feeds "worst drop" share]
set worst_pct(VDD) 0.0
set worst_pct(VSS) 0.0
foreach phase $phases {
  set offset(VDD) [expr {$phase * $pitch_um}]
  set offset(VSS) [expr {fmod($offset(VDD) + $pitch_um / 2.0, $pitch_um)}]
  foreach rail {VDD VSS} {
    set tag [format "%s_%.3f" $rail $phase]
    set feeds 0
    set stream [open $out_dir/$tag.vsrc w]
    for {set y [expr {$die_bottom + $offset($rail)}]} {$y <= $die_top} {set y [expr {$y + $pitch_um}]} {
      foreach stripe $stripes($rail) {
        lassign $stripe x bottom top
        if {$y - $width_um / 2.0 >= $bottom && $y + $width_um / 2.0 <= $top} {
          puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $width_um [expr {$rail eq "VDD" ? $supply_v : 0.0}]]
          incr feeds
        }
      }
    }
    close $stream
    if {$feeds == 0} {
      lappend failures "$rail at phase $phase: no strap lies across a $rail stripe, so the rail has no feed"
      puts $report [format "%-6s %-6s %11.1f %6d %14s %10s" $rail $phase $offset($rail) 0 "no feed" "-"]
      continue
    }

    sta::redirect_string_begin
    set status [catch {analyze_power_grid -net $rail -vsrc $out_dir/$tag.vsrc -voltage_file $out_dir/$tag.voltage.csv} message]
    set text [sta::redirect_string_end]
    if {$status != 0} {
      lappend failures "$rail at phase $phase: the solver stopped: $message"
      continue
    }
    lassign [report_fields $text] fields problem
    if {$problem ne ""} {
      lappend failures "$rail at phase $phase: $problem"
      continue
    }
    lassign [file_drop $out_dir/$tag.voltage.csv $rail $supply_v] drop problem
    if {$problem ne ""} {
      lappend failures "$rail at phase $phase: $problem"
      continue
    }

    # The report rounds to three digits, the voltage file does not
    set reported [dict get $fields {Worstcase IR drop}]
    if {[dict get $fields Net] ne $rail || abs($reported - $drop) > 0.01 * $drop + 1e-5} {
      lappend failures "$rail at phase $phase: the report gives [dict get $fields Net] $reported V, the voltage file $drop V"
      continue
    }
    set pct [expr {100.0 * $drop / $supply_v}]
    if {$pct > $worst_pct($rail)} {
      set worst_pct($rail) $pct
    }
    puts $report [format "%-6s %-6s %11.1f %6d %11.3f mV %9.3f%%" $rail $phase $offset($rail) $feeds [expr {$drop * 1e3}] $pct]
    puts [format "ir: %s phase %s: %d feeds, worst drop %.3f mV (%.3f%%)" $rail $phase $feeds [expr {$drop * 1e3}] $pct]
  }
}
close $report

# VERDICT
foreach rail {VDD VSS} {
  if {$worst_pct($rail) > $limit_pct} {
    lappend failures [format "%s drops %.3f%% of the supply, over the %s%% limit" $rail $worst_pct($rail) $limit_pct]
  }
}
foreach failure $failures {
  puts "FAIL ir: $failure"
}
set summary [format "straps every %s um, %s um wide: VDD %.3f%%, VSS %.3f%% (limit %s%%)" \
  $pitch_um $width_um $worst_pct(VDD) $worst_pct(VSS) $limit_pct]
if {[llength $failures] > 0} {
  puts "IR FAIL $summary"
  exit 1
}
puts "IR PASS $summary"
exit 0
