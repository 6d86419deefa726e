# Repair after global routing

# Repair setup with the global routes' parasitics
# On layout-19's global-route database the setup repair took WNS from
# -0.757 to -0.032 ns with about 60 buffers and 70 resized cells, in minutes
# (run layout-19i). Inside this version's incremental router it stopped
# with GRT-0229 (edge usage 65535, an underflow) on layout-19g, so setup is
# repaired on the first route's parasitics and every net is then routed
# again.
puts "Global route: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns before repair"
set_dont_use sg13g2_buf_1
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "Global route: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns after setup repair"

# Repair hold to a margin of 0.10 ns
# In run layout-4 hold at slow fell from +0.025 ns here to -0.106 ns after
# detailed routing.
global_route -start_incremental
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
puts "Global route: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns after repair"
# Give every clock net the wide rule for detailed routing
# The tree builder gives its rule only to the root nets of each tree. The
# gated clock of the fill's bank-5 issue registers then routed at minimum
# width and read 627 ps of slew at typ (run layout-6), so every clock net,
# the gated ones too, gets twice the width and spacing. The rule is set
# after global routing: with it on all 4,060 clock nets, this version's
# global router dropped it net by net where it overflowed (GRT-0273) and
# restarted its overflow loop after each, and had not ended after 50
# minutes (run layout-11).
create_ndr -name clock_double -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
assign_ndr -ndr clock_double -all_clocks
puts "Global route: [llength [sta::find_all_clk_nets]] clock nets with the double-width rule"
write_guides $::env(RESULTS_DIR)/route.guide
