# LAYOUT PICTURE
# Reads a DEF with its LEFs and writes a small PNG of the whole die with
# macros, cells and the Metal5 and TopMetal1 straps, without signal wires
# or rails. The view is drawn inside gui::show, since display controls need
# the viewer.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer leaves out cells under a few pixels, so the picture must be at
# least about 800 pixels wide to show them at this die size.
if { ![info exists ::env(PICTURE_WIDTH)] } {
  set ::env(PICTURE_WIDTH) 900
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
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_picture false
