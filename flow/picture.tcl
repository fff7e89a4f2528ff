# LAYOUT PICTURE
# Reads a DEF with its LEFs and writes a small PNG of the whole die with
# macros, cells and the Metal5 and TopMetal1 straps, without signal wires,
# rails, pins or filler cells. The view is drawn inside gui::show, since
# display controls need the viewer.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer leaves out cells under a few pixels: at 3.5 um a pixel it drew
# none of a 3.19 mm die. The width follows the die at 3 um a pixel unless
# PICTURE_WIDTH is given.
if { ![info exists ::env(PICTURE_WIDTH)] } {
  set block [ord::get_db_block]
  set ::env(PICTURE_WIDTH) [expr { int(ceil(double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 3.0)) }]
}

proc draw_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_picture false
