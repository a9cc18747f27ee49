source flow/setup.tcl
load_stage $::env(PICTURE_DB)
set out [file normalize $::env(PICTURE_OUT)]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -width 1600 $out.png

# PLACEMENT ONLY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -width 1600 ${out}_cells.png

# CONGESTION
if {[info exists ::env(PICTURE_CONGESTION)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1600 ${out}_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1600 ${out}_density.png
}
