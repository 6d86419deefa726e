# Supply connection check

# Stop the flow on any supply pin or grid shape cut off from the block pins
# check_power_grid only warns per pin and then raises PSM-0069, so the
# stage fails here rather than at the final report.
foreach net {VDD VSS} {
  puts "Grid: checking $net"
  check_power_grid -net $net
  puts "Grid: $net is in one piece"
}
