# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port delays count from the
# registers' mean clock arrival. Drop the placed port delays first, because read_sdc adds
# to them, and sta::clear_sta would leave the resizer with stale pins (ORD-2018).
set ::clock_tree_built 1
foreach clock {clk hclk} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(MELITAEA_FLOW_SDC)
estimate_parasitics -placement

# Buffer the scan enable, which the placement constraints held constant, so that the
# resizer left its 8,000 loads on one net
repair_design_helper
detailed_placement
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock tree: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
