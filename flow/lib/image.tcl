# In GUI mode a Tcl error leaves the session waiting for input, so every error ends it here.
if {[catch {
  read_db $::env(IMAGE_DB)

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5

  # Without an explicit area the offscreen view has no size and nothing is written.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_PNG)]
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
