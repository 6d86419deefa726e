# Repair after global routing

set block [ord::get_db_block]

proc report_route_slack {label} {
  puts [format "Global route: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $label]
}

# End an incremental route, or route every net again where it stops
# This version's incremental router stopped with GRT-0183 (heap underflow)
# at the end of a repair on layout-19's database, and its router updates
# during a repair outside an incremental session stopped with GRT-0229
# (edge usage 65535) on layout-19g's. The repair is kept either way, and a
# full route then replaces the broken one.
proc finish_incremental_route {label} {
  if {!$::route_session_open} {
    estimate_parasitics -global_routing
    return
  }
  set ::route_session_open 0
  if {[catch {global_route -end_incremental} message]} {
    puts "Global route: the incremental route after $label stopped ($message), so every net is routed again"
    route_every_net
  }
  estimate_parasitics -global_routing
}

# Route every net again
proc route_every_net {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Run a repair inside an incremental session, once more after a full route
# where the router stops during it
# On layout-32's database the router stopped inside the setup repair's
# second pass with GRT-0229 (vertical edge usage 65535 at a gcell beside
# the south arm's west macros). The repair's cells stay; every net is
# routed again and the repair runs once more in a new session. The broken
# session is not ended: its -end_incremental stopped the program on an
# assertion in the router's congestion report (layout-32). On layout-42
# the second session stopped too (GRT-0228), so a second stop keeps the
# repair's cells, routes every net again and goes on without a session.
set ::route_session_open 0
proc repair_inside_route {label body} {
  global_route -start_incremental
  set ::route_session_open 1
  if {![catch {uplevel 1 $body} message]} {
    return
  }
  puts "Global route: the router stopped during $label ($message), so every net is routed again and the repair runs once more"
  # Close the repair's database journal, which the error left open
  odb::dbDatabase_endEco [ord::get_db_block]
  route_every_net
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {![catch {uplevel 1 $body} message]} {
    return
  }
  puts "Global route: the router stopped again during $label ($message), so the repair ends here and every net is routed again"
  odb::dbDatabase_endEco [ord::get_db_block]
  set ::route_session_open 0
  uplevel 1 {legalize_repair $block $masters}
  route_every_net
}

# Route the clock nets at the layers' own width and spacing
# The detailed router does not read back what it wrote for a net with a
# non-default rule. It takes every segment at the layer's width, writes each
# at the rule's width again, and drops the end of some short Metal2 jogs.
# Layout-43's first-pass route, with the double-width rule on every clock
# net, lost 16 jogs in a read and a write alone (12 open nets at sign-off),
# and layout-42's continued route put other nets beside clock wires that it
# took as narrow (shorts at sign-off). The 101,252 nets without a rule came
# back unchanged (runs/readback-1.rst). Every stage after the route reads
# the route back, so no net keeps a rule.
estimate_parasitics -global_routing

source flow/route_repair.tcl

report_route_slack "before repair"
set_dont_use sg13g2_buf_1

# Repair setup inside the incremental router
# Repaired on the routes' own parasitics in an incremental session, setup
# went from -0.757 to -0.032 ns on layout-19's database (run layout-19i).
# Repaired outside one and routed again in full, layout-19g kept only
# -0.594 to -0.506 ns. Long chains of repair buffers are taken out and
# setup repaired again: layout-28's route kept a chain of 13 sg13g2_buf_2
# rebuffers (1.8 ns) between hd_ready and u_hd.hd_last. The chains come
# out only while the repair leaves more than 0.1 ns, and the wires are
# repaired again before the timing: on layout-47 the first repair left
# -0.051 ns, taking out five chains (78 buffers) left -20.2 ns at
# u_sched.col_rq_ready_copy, and the timing repair alone did not mend it.
source flow/remove_chains.tcl
set masters [cell_masters $block]
repair_inside_route "setup repair" {
  repair_design -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
  if {[sta::worst_slack -max] < -0.1 && [remove_rebuffer_chains $block 4] > 0} {
    repair_design -verbose
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
  }
  legalize_repair $block $masters
}
finish_incremental_route "setup repair"
report_route_slack "after setup repair"

# Repair hold with delay cells at the pins, then to zero
# In run layout-4 hold at slow fell from +0.025 ns here to -0.106 ns after
# detailed routing. repair_timing stopped with RSZ-0064 on layout-28 at
# -0.765 ns, after working for over 1,000 iterations on the scan inputs of
# u_hd.sign_lanes, whose gated clock comes late, although their setup slack
# was over 2 ns; on layout-42 it worked for over 740 iterations on one scan
# input of the fill's staging words (-0.171 ns) without inserting a cell,
# and -max_iterations did not stop it. So every endpoint under 0.05 ns whose
# setup slack covers a delay cell at the slow corner first gets one at its
# pin, in up to four rounds, and repair_timing then works only on what is
# left under zero.
set masters [cell_masters $block]
repair_inside_route "hold repair" {
  mend_hold_endpoints 0.05 1.5 4
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin 0.0 -verbose
  }
  legalize_repair $block $masters
}
finish_incremental_route "hold repair"
report_route_slack "after repair"

write_guides $::env(RESULTS_DIR)/route.guide
