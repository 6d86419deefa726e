# Detailed route after the repair

read_db $::env(ECO_START)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set arguments [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(ECO_REPORTS)/route_eco_drc.rpt -verbose 1]
detailed_route {*}$arguments

# Repair antennas with diodes, routing again after each round
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$arguments
  incr round
}
check_antennas -report_file $::env(ECO_REPORTS)/route_eco_antennas.rpt
puts "Route ECO: $round antenna rounds"

write_db $::env(ECO_OUT)
