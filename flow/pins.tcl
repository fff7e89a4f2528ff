# PIN PLACEMENT
# North and south pins can only reach the band through the channels
# between the macro columns, so their regions are the channels' mouths;
# west and east pins take the band's height.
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
set band [format "%.2f-%.2f" [um [expr { $band_low + $halo }]] [um [expr { $band_high - $halo }]]]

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
set_io_pin_constraint -region left:$band -pin_names [ports cs_in_*]
set_io_pin_constraint -region right:$band -pin_names [ports cs_out_*]

puts "Pins: north $north_west (samples, core reset), $north_east (ring), core_clk at [um $clock_x]"
puts "Pins: south $south_west (scan), $south_east (soft bits, E-DPCCH), west and east $band"
