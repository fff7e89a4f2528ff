set corner $::env(CORNER)
set failures {}

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# LAYOUT
read_def $::env(DEF)
set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] 1
  }
}

# Midway between the early and the late arrival of the rising edge, so that
# the derates of the constraints cancel.
proc clock_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

# MODES
# Each mode's constraints are read in turn, as after the tree, and the
# parasitics again after them, so that the loads they set are timed.
set rows {}
foreach {mode sdc} $::env(MODES) {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  foreach clock_name $::env(CLOCKS) {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        lappend failures "$mode $clock_name: no arrival at [get_full_name $pin]"
        continue
      }
      if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
        lappend macros [list $arrival [get_full_name $pin]]
      } else {
        lappend registers [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $registers] == 0} {
      lappend failures "$mode $clock_name: no register clock pins"
    }
    foreach {kind sinks} [list registers $registers macros $macros] {
      if {[llength $sinks] == 0} {
        continue
      }
      set sorted [lsort -real -index 0 $sinks]
      lassign [lindex $sorted 0] low low_pin
      lassign [lindex $sorted end] high high_pin
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 0]}]
      }
      set mean [expr {$sum / [llength $sinks]}]
      lappend rows [list $clock_name $mode $corner $kind [llength $sinks] $low $mean $high \
        [expr {$high - $low}] $low_pin $high_pin]
      puts [format "%s %s %s %s: %d pins, latency %.3f to %.3f ns (mean %.3f), earliest %s, latest %s" \
        $clock_name $mode $corner $kind [llength $sinks] $low $high $mean $low_pin $high_pin]
    }
  }
}

# HOLD BUFFERS
# The repair names every hold buffer that it inserts holdN.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}

puts "hold buffers: $hold_buffers"

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  exit 1
}

set stream [open $::env(OUT_DIR)/$corner.rows w]
foreach row $rows {
  lassign $row clock_name mode row_corner kind count low mean high skew low_pin high_pin
  puts $stream [join [list $clock_name $mode $row_corner $kind $count [format %.3f $low] [format %.3f $mean] \
    [format %.3f $high] [format %.3f $skew] $low_pin $high_pin] "\t"]
}
puts $stream "hold_buffers\t$hold_buffers"
close $stream
exit 0
