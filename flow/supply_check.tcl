# Supply connection check

# Stop the flow on any supply pin or strap that is not joined to the grid
foreach net {VDD VSS} {
  puts "supply: checking $net"
  check_power_grid -net $net
}
