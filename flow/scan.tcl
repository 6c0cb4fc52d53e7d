# Scan flop replacement

# Swap every flop for its scan twin before the grid exists, because scan_replace
# crashes on IHP once the power grid is built. The chains are stitched after
# global placement, when flop locations are known.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Read the constraints again. scan_replace puts a new instance in place of every flop,
# so exceptions that name flop pins lose their endpoints, and write_sdc would then
# hand every later stage a max delay and a hold false path on the whole clock.
sta::clear_sta
read_sdc $::env(FUNC_SDC_FILE)

# Report the flops that were swapped
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $scan_flops scan flops in place"
