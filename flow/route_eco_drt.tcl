# Detailed route after the repair

read_db $::env(ECO_START)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set arguments [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(ECO_REPORTS)/route_eco_drc.rpt -verbose 1]

# Put diodes on the routed nets that break an antenna rule
# The detailed route below assigns tracks to every net again, as the route
# stage did, so the first round of diodes shares it with the timing repair.
if {[check_antennas]} {
  repair_antennas
}
detailed_route {*}$arguments

# Repair the antennas that are left, routing again after each round
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$arguments
  incr round
}
check_antennas -report_file $::env(ECO_REPORTS)/route_eco_antennas.rpt
puts "Route ECO: $round antenna rounds"

write_db $::env(ECO_OUT)
