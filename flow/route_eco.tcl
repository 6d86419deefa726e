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

source flow/layer_rc.tcl

# Join the clock-gate copies' clock pins and rename the nets as the
# extraction session did, so that the parasitics match
source flow/route_eco_nets.tcl

# Open the global routes under the detailed ones
# The nets that the repair changes lose their detailed wires below and get
# new global routes at the end of the session.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -start_incremental -allow_congestion

# Time the detailed routes as extracted
# Global routes of a routed database read layout-42's hold at -0.713 ns
# fast where its extracted wires read -0.287 ns, since clock nets of 4 mm
# came out longer. The repair therefore sees the extracted wires of both
# corners (flow/route_eco_rcx.tcl), and the resizer is given no wire
# estimate, so that it neither replaces them nor builds trees from global
# routes (RSZ-0074 on layout-42's first pass). Only sizing and delay cells
# at endpoint pins are used. On layout-42's first pass sign-off read
# -1.681 ns setup where the nominal extraction read -0.807 ns. The
# constraints are read after the parasitics, so that the port budgets count
# from the mean clock arrival of these wires, as sign-off does.
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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

# Size up cells on the paths that miss setup at slow
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
report_slack "after setup repair:"

# Put delay cells in front of the endpoints that miss hold
# The new nets have no wires until they are routed, so each round sees a
# little less delay than the routed cells will give. On layout-42's first
# pass one round took fast hold from -0.287 to -0.098 ns with 804 cells.
mend_hold_endpoints 0.05 1.5 2 0
report_slack "after hold repair:"

# Legalize the new and resized cells
legalize_repair $block $masters

# Remove the detailed wires of every net that changed
# The incremental global route removes the wires of the nets that the
# resizer touches as it goes, so most changed nets have none left here.
set after [net_signatures $block]
set changed 0
set removed 0
set added 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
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
foreach net $joined_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "Route ECO: $changed changed nets, $added of them new, $removed wires removed here, $unwired nets without a detailed wire"

# This version's incremental route can stop with GRT-0183 (heap underflow
# in the 3D maze route) on a database read from disk, as it did twice on
# layout-19's, so every net is then routed globally again.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  puts "Route ECO: the incremental global route stopped ($message), so every net is routed again"
  global_route -congestion_iterations 20 -allow_congestion
}

write_db $::env(ECO_OUT)
