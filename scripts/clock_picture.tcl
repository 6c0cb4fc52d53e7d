# Clock tree picture

# Read the database named by ODB and write the clock nets over the macros to PICTURE
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/clock_picture.tcl
read_db $::env(ODB)

# Show only the clock nets, the clock buffers and gates, and the macros
set controls {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Nets/Clock} visible true
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Instances/StdCells/Clock tree/*} visible true
  gui::set_display_controls {Instances/StdCells/Sequential} visible true
  gui::set_display_controls {Misc/Instances/names} visible true
}
gui::show "$controls; save_image -resolution 3.0 $::env(PICTURE)" false
puts "clock picture: $::env(PICTURE)"
