# OUTLINE FROM THE NETLIST
# Core area = (standard-cell area + macro area) / utilization, 1.5:1 wide.
# A fixed outline (DIE_AREA and CORE_AREA in the settings) takes precedence.
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  unset -nocomplain ::env(CORE_UTILIZATION)
  puts "Outline: fixed die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# site 0.48 um wide, rows 3.78 um high
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set width [expr { $site_width * round(sqrt($core_area / $aspect) / $site_width) }]
set height [expr { $row_height * round($width * $aspect / $row_height) }]

# The core's corner snaps to the site and row grid, so the margin rounds up.
set margin $::env(CORE_MARGIN)
set core_x [expr { $site_width * ceil($margin / $site_width) }]
set core_y [expr { $row_height * ceil($margin / $row_height) }]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr { $width + 2 * $core_x }] [expr { $height + 2 * $core_y }]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y [expr { $core_x + $width }] [expr { $core_y + $height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts "Outline: DIE_AREA = $::env(DIE_AREA)"
puts "Outline: CORE_AREA = $::env(CORE_AREA)"

# FIT OF THE MACROS
# Three bank columns with their channels across, two bank rows and the
# delay line with its keep-outs up.
proc master_size { name } {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if { $master != "NULL" } {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
    }
  }
  utl::error FLW 903 "No LEF view of $name."
}

lassign [master_size RM_IHPSG13_1P_2048x64_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] delay_width delay_height
if { $width < 3 * $bank_width + 2 * $::env(MACRO_CHANNEL_MIN) } {
  utl::error FLW 901 "Core width $width um leaves channels under $::env(MACRO_CHANNEL_MIN) um between three macro columns."
}
if { $height < 2 * $bank_height + $delay_height + 4 * $::env(MACRO_PIN_HALO) } {
  utl::error FLW 902 "Core height $height um leaves no band for the delay line between the macro rows."
}
