# Repair after detailed routing

# Read the detailed route with both corners
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Open the global routes under the detailed ones
# Repair sees the global routes' parasitics. The nets that it changes lose
# their detailed wires below and are routed again in the next session.
# The clock nets' wide rule comes off for the incremental route and goes
# back on before the detailed route: with it, the incremental route of a
# clock net whose sinks were legalized stopped with GRT-0183 (heap underflow
# in the 3D maze route) on layout-19's database.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing

proc report_slack {label} {
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  puts [format "Route ECO: %s setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns slow %.3f ns fast" \
    $label $setup $tns $hold_slow $hold_fast]
}

# Record each net's pins and their cells' places
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_slack "before repair:"
set before [net_signatures $block]
source flow/route_repair.tcl
set masters [cell_masters $block]

# Repair slew, capacitance and fanout
repair_design -verbose

# Repair setup at slow, then hold at both corners
# The size-1 buffer stays out, as in the earlier stages. Hold misses that
# repair leaves get delay cells at their pins, as in the global route stage.
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
mend_hold_endpoints 0.02 1.5 4
report_slack "after repair:"

# Legalize the new and resized cells
legalize_repair $block $masters

# Remove the detailed wires of every net that changed
set after [net_signatures $block]
set removed 0
set added 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  if {![dict exists $before $name]} {
    incr added
  }
}
puts "Route ECO: $added new nets, detailed wires removed from $removed changed nets"
# This version's incremental route can stop with GRT-0183 (heap underflow
# in the 3D maze route) on a database read from disk, as it did twice on
# layout-19's, so every net is then routed globally again.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  puts "Route ECO: the incremental global route stopped ($message), so every net is routed again"
  global_route -congestion_iterations 20 -allow_congestion
}
estimate_parasitics -global_routing
report_slack "after the incremental global route:"

# Put the wide rule back on every clock net
create_ndr -name clock_double_eco -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
assign_ndr -ndr clock_double_eco -all_clocks

write_db $::env(ECO_OUT)
