# Global routing layers before routing

# Reserve part of Metal3 for pin access
# The tile channels run their wires on Metal4, and no cell pin sits on Metal4
# or Metal5, so those keep all their tracks. With 0.15 there, the tree
# database of run layout-1 overflowed by far more (46,373 at 0.3 on every
# layer against 17,686 with these settings, 5 iterations each).
# Metal2 keeps all its tracks too: with 15% of it kept back, the global-route
# trials of runs layout-11 and layout-13 overflowed by 6,725 and 6,194
# (north-west arm 3,289 and 3,170), and with none kept by 3,832 and 3,256
# (424 and 411). Whether detailed routing then reaches every pin has not
# been run.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# Keep part of Metal2 and Metal3 for pin access in the hub
# With every track given to the global router, the first detailed-route
# pass of layout-28 left 339,211 violations, 81% of the sampled markers on
# Metal2 and spread over the hub's cell rows (run layout-28d). A reserve
# over the whole die overflows at the tile channels' mouths, so only the
# hub's rows keep part of their tracks. The box ends 250 um below the
# north-west macros and about 380 um west of the south arm's macros, which
# leaves the channel mouths and the hub's corner beside the south mouths,
# both crowded with the reserve, with every track. With the box 37 um below
# the north-west macros, the first global route of layout-40's tree
# overflowed by 1,404 in the 400 um west of the hub's top, where the row
# port, the scheduler and the fill's staging words for the north-west banks
# meet the mouths (run layout-41). Ended 250 um below, it routed with no
# overflow and 7% less wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set north_macros_y 1e9
set south_macros_x 1e9
set half_width [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$x < $half_width} {
    set north_macros_y [expr {min($north_macros_y, $y)}]
  } else {
    set south_macros_x [expr {min($south_macros_x, $x)}]
  }
}
set hub [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [expr {$south_macros_x - 380.0}] [expr {$north_macros_y - 250.0}]]
set_global_routing_region_adjustment $hub -layer Metal2 -adjustment 0.5
set_global_routing_region_adjustment $hub -layer Metal3 -adjustment 0.5
puts "Global route: half of Metal2 and Metal3 kept for pin access in the hub, $hub um"

# Put Metal4's vertical tracks at 0.42 um
# No cell pin sits on Metal4, so its tracks need not follow the 0.48 um
# site; a 0.2 um wire and 0.21 um space fit in 0.42 um. The channels' vertical
# tracks bind: on the tree database of run layout-5, global routing overflow
# (5 iterations) was 10,902 with Metal4 at 0.48 um and Metal2 reserved by
# 0.3, 6,454 with Metal2 at 0.15, and 4,819 with Metal4 at 0.42 as well.
set metal4 [[ord::get_db_tech] findLayer Metal4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $metal4]
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.42 -y_offset 0.0 -y_pitch 0.42

# Take the tree builder's rule off its root nets
# No net keeps a non-default rule, since the detailed router does not read
# one back from a saved route (flow/global_route_post.tcl).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: rule taken off $cleared clock nets for global routing"

# Allow congestion in the stage's incremental routes too
# The stage passes GLOBAL_ROUTE_ARGS to its first route only. Its incremental
# route around power recovery then stops with GRT-0116 while overflow stays.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# Join repair buffers to the tile fences before legalization
source flow/tile_fences.tcl
