# ECO layout picture

# Read the database named by ODB, highlight the cells that the ECO added and write a PNG
# to PICTURE
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/eco_picture.tcl
read_db $::env(ODB)

# Highlight the patch, its repair buffers and the new registers
set commands {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  select -type Inst -name eco_clip_* -highlight 0
  select -type Inst -name wire* -highlight 1
  select -type Inst -name *clip_event* -highlight 2
  select -type Inst -name u_registers.pending_events*4* -highlight 2
  select -type Inst -name u_registers.sticky*4* -highlight 2
  select -type Inst -name u_registers.status_word*21* -highlight 2
}
append commands "save_image -resolution 3.0 $::env(PICTURE)"
gui::show [join [split $commands \n] {; }] false
puts "eco picture: $::env(PICTURE)"
