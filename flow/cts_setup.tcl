# Clock tree setup

# Leave the nets of the port-driven clock gates as they were placed
set skipped {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_port_buffer [$inst getName]]} {
    lappend skipped [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
  }
}
set_cts_config -skip_nets $skipped
puts "clock tree: [llength $skipped] nets of port-driven clock gates left to their own buffers"
