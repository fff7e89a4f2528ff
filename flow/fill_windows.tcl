# ACTIV WINDOWS
# The kit asks for 35% Activ over the die. The SRAMs hold 33% and the
# filler cells about 37%, and fill may not lie over a cell, so the rows
# filled wall to wall leave the die near 32%. Filler cells further than the
# reach from every other cell are taken out again, and the GDS fill puts
# Activ squares at about 70% into the rows that they leave. The reach
# leaves about 1.4 mm2 of rows open, which raises Activ above 35% and
# keeps GatPoly, which the filler cells carry too, well above its 15%.
set reach 20.0
set bucket 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_dbu [expr { round($reach * $dbu) }]
set bucket_dbu [expr { round($bucket * $dbu) }]

proc window_buckets { box bucket_dbu } {
  set found {}
  set left [expr { [$box xMin] / $bucket_dbu }]
  set right [expr { [$box xMax] / $bucket_dbu }]
  set bottom [expr { [$box yMin] / $bucket_dbu }]
  set top [expr { [$box yMax] / $bucket_dbu }]
  for { set x $left } { $x <= $right } { incr x } {
    for { set y $bottom } { $y <= $top } { incr y } {
      lappend found $x,$y
    }
  }
  return $found
}

# Buckets within the reach of a cell or macro
set fillers {}
array unset taken
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    lappend fillers $inst
    continue
  }
  set box [$inst getBBox]
  set left [expr { max(0, [$box xMin] - $reach_dbu) / $bucket_dbu }]
  set right [expr { ([$box xMax] + $reach_dbu) / $bucket_dbu }]
  set bottom [expr { max(0, [$box yMin] - $reach_dbu) / $bucket_dbu }]
  set top [expr { ([$box yMax] + $reach_dbu) / $bucket_dbu }]
  for { set x $left } { $x <= $right } { incr x } {
    for { set y $bottom } { $y <= $top } { incr y } {
      set taken($x,$y) 1
    }
  }
}

set removed 0
set removed_area 0.0
foreach inst $fillers {
  set open 1
  foreach key [window_buckets [$inst getBBox] $bucket_dbu] {
    if { [info exists taken($key)] } {
      set open 0
      break
    }
  }
  if { $open } {
    set master [$inst getMaster]
    set removed_area [expr { $removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts [format "Activ windows: %d of %d filler cells removed, %.3f mm2 of rows left open" \
  $removed [llength $fillers] [expr { $removed_area / 1.0e6 }]]

check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
