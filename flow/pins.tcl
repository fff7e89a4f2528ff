# PIN PLACEMENT
# North and south pins can only reach the band through the channels
# between the macro columns, so their regions are the channels' mouths.
# West and east pins enter the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    utl::error FLW 941 "No port matches $pattern."
  }
  return $names
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# CHANNELS AND BAND
# Pins keep off the macros by the width of the macros' side keep-outs, read
# from the placement blockages around them.
set halo 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set halo [expr { max($halo, [$area xMax] - [$box xMax]) }]
    }
  }
}

set north {}
set south {}
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] == [$core yMax] } {
    lappend north [list [$box xMin] [$box xMax]]
    set band_high [expr { min($band_high, [$box yMin]) }]
  } elseif { [$box yMin] == [$core yMin] } {
    lappend south [list [$box xMin] [$box xMax]]
    set band_low [expr { max($band_low, [$box yMax]) }]
  }
}
if { [llength $north] != 3 || [llength $south] != 3 } {
  utl::error FLW 942 "Expected three macros on each of the north and south core edges."
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]

proc channel { row index halo } {
  set low [expr { [lindex $row $index 1] + $halo }]
  set high [expr { [lindex $row [expr { $index + 1 }] 0] - $halo }]
  return [format "%.2f-%.2f" [um $low] [um $high]]
}

set north_west [channel $north 0 $halo]
set north_east [channel $north 1 $halo]
set south_west [channel $south 0 $halo]
set south_east [channel $south 1 $halo]

# CLOCK
# The north edge's centre lies over harq0, so core_clk enters at the
# channel mouth nearest to it, at the east side of the west channel.
set clock_x [expr { [lindex $north 1 0] - $halo - 2 * $dbu }]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [um $clock_x] [um [$die yMax]]] -force_to_die_boundary

# REGIONS
set_io_pin_constraint -region top:$north_west -pin_names [concat [ports smp_*] [ports core_rst_n]]
set_io_pin_constraint -region top:$north_east -pin_names [concat [ports ring_*]]
set_io_pin_constraint -region bottom:$south_west -pin_names [ports scan_*]
set_io_pin_constraint -region bottom:$south_east -pin_names [concat [ports sb_*] [ports edpcch_*]]

# CHIP-SUM BUS
# Copies abut west to east, so each cs_out_* pin must lie at exactly the
# height of its cs_in_* pin. Both sides take the same Metal3 tracks, every
# second one down from the top of the band, where the two stages stand.
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
set tracks [lsort -integer -decreasing [[$block findTrackGrid $layer] getGridY]]
set top [expr { $band_high - $halo }]
set bottom [expr { $band_low + $halo }]
set heights {}
foreach track $tracks {
  if { $track <= $top && $track >= $bottom } {
    lappend heights $track
  }
}
set heights [lmap {track skipped} $heights { set track }]

set inputs [concat [ports cs_in_valid] [lsort -dictionary -decreasing [ports cs_in_data*]]]
if { [llength $inputs] != [llength [ports cs_in_*]] || [llength $inputs] != [llength [ports cs_out_*]] } {
  utl::error FLW 945 "The chip-sum ports are not one valid and one data bus on each side."
}
if { [llength $inputs] > [llength $heights] } {
  utl::error FLW 943 "The band has too few tracks for the chip-sum bus."
}
set index 0
foreach input $inputs {
  set output [string map {cs_in_ cs_out_} $input]
  if { [lsearch -exact [ports cs_out_*] $output] < 0 } {
    utl::error FLW 944 "$input has no $output to face."
  }
  set y [um [lindex $heights $index]]
  place_pin -pin_name $input -layer $::env(IO_PLACER_H) -location [list [um [$die xMin]] $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $::env(IO_PLACER_H) -location [list [um [$die xMax]] $y] -force_to_die_boundary
  incr index
}
set chip_sum_low [lindex $heights [expr { $index - 1 }]]

puts "Pins: north $north_west (samples, core reset), $north_east (ring), core_clk at [um $clock_x]"
puts "Pins: south $south_west (scan), $south_east (soft bits, E-DPCCH)"
puts "Pins: chip-sum bus on $index track pairs from [um [lindex $heights 0]] down to [um $chip_sum_low] on both edges"
