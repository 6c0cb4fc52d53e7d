# Layout picture

# Read the database named by ODB and write a PNG to PICTURE
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
read_db $::env(ODB)

# Hide the power grid so that the cells and macros stay visible
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Misc/Instances/names} visible true; save_image -resolution 3.0 $::env(PICTURE)" false
puts "layout picture: $::env(PICTURE)"
