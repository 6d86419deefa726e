# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow has unset SDC_FILE by now, so
# the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock tree: WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns before repair"

# Repair setup and hold at both corners
# Replacing the buffers that setup repair strings, and sizing again, took
# WNS from -1.551 to -2.293 ns here (run layout-3), so they stay.
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "Clock tree: WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns after repair"
