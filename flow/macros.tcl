# MACRO PLACEMENT
# Two rows of 2048x64 banks flush with the north and south core edges, pin
# edges facing the central band: sym0/sym1 west, harq0/harq2 middle,
# harq1/harq3 east. The delay line and the E-TFCI table sit in the band.
proc find_macro { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]

set bank RM_IHPSG13_1P_2048x64_c2_bm_bist
set sym0 [find_macro $bank *sym_bank0*]
set sym1 [find_macro $bank *sym_bank1*]
set harq0 [find_macro $bank *harq_bank0*]
set harq1 [find_macro $bank *harq_bank1*]
set harq2 [find_macro $bank *harq_bank2*]
set harq3 [find_macro $bank *harq_bank3*]
set delay_line [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist *delay_line*]
set etfci_table [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *etfci_table*]

set bank_width [expr { double([[$sym0 getMaster] getWidth]) / $dbu }]
set bank_height [expr { double([[$sym0 getMaster] getHeight]) / $dbu }]

# COLUMNS
# West and east columns flush with the core edge, the middle one centred so
# that both channels are equally wide. x snaps to the 0.48 um site grid.
set site 0.48
set west_x $core_lx
set east_x [expr { $core_lx + $site * floor(($core_ux - $bank_width - $core_lx) / $site) }]
set middle_x [expr { $core_lx + $site * round((($core_lx + $core_ux) / 2.0 - $bank_width / 2.0 - $core_lx) / $site) }]
set channel [expr { $middle_x - $west_x - $bank_width }]
if { $channel < $::env(MACRO_CHANNEL_MIN) } {
  utl::error FLW 912 "Macro channel of $channel um is under $::env(MACRO_CHANNEL_MIN) um."
}

# ROWS
# North row R0 (pins face south), south row MX (pins face north).
set north_y [expr { $core_uy - $bank_height }]
set south_y $core_ly

place_at $sym0 $west_x $north_y R0
place_at $harq0 $middle_x $north_y R0
place_at $harq1 $east_x $north_y R0
place_at $sym1 $west_x $south_y MX
place_at $harq2 $middle_x $south_y MX
place_at $harq3 $east_x $south_y MX

# BAND MACROS
# Both sit on the band's centre line. The delay line lies under the sym
# column near the front end, pins north; the table lies mid-band under the
# middle column, pins south.
set band_centre [expr { ($core_ly + $core_uy) / 2.0 }]
set grid 0.01

set width [expr { double([[$delay_line getMaster] getWidth]) / $dbu }]
set height [expr { double([[$delay_line getMaster] getHeight]) / $dbu }]
set x [expr { $west_x + $site * round(($bank_width - $width) / 2.0 / $site) }]
set y [expr { $grid * round(($band_centre - $height / 2.0) / $grid) }]
place_at $delay_line $x $y MX

set width [expr { double([[$etfci_table getMaster] getWidth]) / $dbu }]
set height [expr { double([[$etfci_table getMaster] getHeight]) / $dbu }]
set x [expr { $middle_x + $site * round(($bank_width - $width) / 2.0 / $site) }]
set y [expr { $grid * round(($band_centre - $height / 2.0) / $grid) }]
place_at $etfci_table $x $y R0

# KEEP-OUTS
# Placement blockages around every macro: MACRO_BLOCKAGE_HALO on the closed
# sides, MACRO_PIN_HALO on the pin edge, so that the capture registers keep
# off the pins' escape tracks. Each blockage is clipped to the core.
proc clip { value low high } {
  return [expr { max($low, min($high, $value)) }]
}

set halo [expr { round($::env(MACRO_BLOCKAGE_HALO) * $dbu) }]
set pin_halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set south $halo
  set north $halo
  if { [$inst getOrient] == "R0" } {
    set south $pin_halo
  } else {
    set north $pin_halo
  }
  set x1 [clip [expr { [$box xMin] - $halo }] [$core xMin] [$core xMax]]
  set y1 [clip [expr { [$box yMin] - $south }] [$core yMin] [$core yMax]]
  set x2 [clip [expr { [$box xMax] + $halo }] [$core xMin] [$core xMax]]
  set y2 [clip [expr { [$box yMax] + $north }] [$core yMin] [$core yMax]]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "Macro %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
