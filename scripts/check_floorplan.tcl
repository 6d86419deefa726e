# Floorplan and scan targets

# Usage: DATABASE=3_place.odb LIBERTY="slow libraries" openroad -exit scripts/check_floorplan.tcl
set database $::env(DATABASE)
foreach library $::env(LIBERTY) { read_liberty $library }
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc figure {label value} {
  puts [format "  %-44s %s" $label $value]
}

proc verdict {ok label} {
  global misses
  if {$ok} {
    puts "PASS $label"
  } else {
    puts "MISS $label"
    incr misses
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

puts "Checking $database"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [$die xMax]
set die_y [$die yMax]
set notch_x [expr {$die_x / 2}]
set notch_y [expr {$die_y / 2}]

# Utilization over the L
# The outline is sized for 48% once repair, the tree, ties and hold cells have
# added 40% to the synthesized cell area. A globally placed design sits below
# that by what the tree and repair will still add, about 7 points (run
# layout-2: 41.3% at global placement), and more than 2 points above it means
# the outline must grow: so 40% to 50%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set box_area [expr {[um $die_x] * [um $die_y]}]
set l_area [expr {0.75 * $box_area}]
set utilization [expr {100 * ($cell_area + $macro_area) / $l_area}]
puts "Utilization"
figure "bounding box um" [format "%.2f x %.2f" [um $die_x] [um $die_y]]
figure "aspect ratio" [format "%.3f" [expr {double($die_x) / $die_y}]]
figure "standard cells um2" [format "%.0f" $cell_area]
figure "macros um2" [format "%.0f" $macro_area]
figure "L area um2" [format "%.0f" $l_area]
figure "utilization over the L %" [format "%.1f" $utilization]
figure "utilization over the box %" [format "%.1f" [expr {100 * ($cell_area + $macro_area) / $box_area}]]
verdict [expr {abs(double($die_x) / $die_y - 1.2) < 0.005}] "bounding box 1.2:1"
verdict [expr {$utilization >= 40.0 && $utilization <= 50.0}] "utilization over the L within 40% to 50%"

# Notch free of cells, rows, wires and grid
puts "Notch"
# Global placement leaves a few cells over blockages for legalization to
# move, so cells in the notch count only once the cells sit on rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set in_notch 0
set off_row 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $die_x $die_y]} { incr in_notch }
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} { incr off_row }
}
set legalized [expr {$off_row == 0}]
set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $die_x $die_y]} { incr rows_in_notch }
}
set grid_in_notch 0
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $die_x $die_y]} { incr grid_in_notch }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box $notch_x $notch_y $die_x $die_y]} { incr wires_in_notch }
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} { lappend unblocked [$layer getName] }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    set placement_blocked 1
  }
}
figure "cells off the rows" $off_row
figure "cells in the notch" $in_notch
figure "rows in the notch" $rows_in_notch
figure "supply shapes in the notch" $grid_in_notch
figure "signal nets routed through the notch" $wires_in_notch
figure "routing layers left open over the notch" [llength $unblocked]
verdict [expr {($in_notch == 0 || !$legalized) && $rows_in_notch == 0}] "no cell or row in the notch"
verdict [expr {$grid_in_notch == 0 && $wires_in_notch == 0}] "no grid or wire in the notch"
verdict [expr {$placement_blocked && ![llength $unblocked]}] "notch blocked for placement and on every routing layer"

# Macro orientation and tile arrangement
# Each macro's pins sit on one long edge, which must face its tile's channel.
# In the north-west arm set 0 faces east and set 1 west across an upright
# channel of at least 118 um, the tiles stand in a row at most 2 um apart,
# and their upper ends on the core's top edge. In the south arm set
# 0 faces north and set 1 south across a level channel of at least 118 um,
# and the tiles stand in two columns of two, at most 2 um apart, the west
# column 20 um east of the notch line and the lower tiles on the core's
# south edge. The channels of an arm are equal. 1.92 um keeps the SRAMs'
# n-wells 1.8 um apart.
puts "Macros"
set tiles [dict create]
set macro_faults 0
set tolerance [ord::microns_to_dbu 0.01]
set two_um [ord::microns_to_dbu 2.0]
set hub_gap [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\].*u_sram_set(\d)} [$inst getName] -> bank set]} {
    puts "  [$inst getName] names no tile"
    incr macro_faults
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  set sides [dict create \
    east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}] \
    north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}]]
  set facing [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  dict set tiles $bank $set [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $facing]
  set status [$inst getPlacementStatus]
  set legal [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] \
    && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && $status in {FIRM LOCKED} && ![overlaps $box $notch_x $notch_y $die_x $die_y]}]
  if {!$legal} {
    puts "  bank $bank set $set is outside the core, off grid, in the notch or not fixed"
    incr macro_faults
  }
  if {$bank < 4} {
    set expected [expr {$set == 0 ? "east" : "west"}]
  } else {
    set expected [expr {$set == 0 ? "north" : "south"}]
  }
  if {$facing ne $expected} {
    puts "  bank $bank set $set faces $facing, not $expected"
    incr macro_faults
  }
}
set macros [lsort -integer [dict keys $tiles]]
set channels [dict create]
foreach bank $macros {
  if {[dict size [dict get $tiles $bank]] != 2} {
    puts "  bank $bank has [dict size [dict get $tiles $bank]] macros"
    incr macro_faults
    continue
  }
  lassign [dict get $tiles $bank 0] x1 y1 x2 y2
  lassign [dict get $tiles $bank 1] u1 v1 u2 v2
  set arm [expr {$bank < 4 ? "north-west" : "south"}]
  if {$bank < 4} {
    set channel [um [expr {$u1 - $x2}]]
    set aligned [expr {$y1 == $v1}]
    set placed_ok [expr {abs($y2 - [$core yMax]) <= $tolerance && $u2 <= $notch_x}]
  } else {
    set channel [um [expr {$v1 - $y2}]]
    set aligned [expr {$x1 == $u1}]
    set column [expr {($bank - 4) / 2}]
    set level [expr {($bank - 4) % 2}]
    set placed_ok [expr {$x1 >= $notch_x + $hub_gap - $tolerance && ($level || $y1 == [$core yMin])}]
    if {!$column && abs($x1 - $notch_x - $hub_gap) > $tolerance} { set placed_ok 0 }
  }
  figure "bank $bank at x, y um / channel um" [format "%.2f, %.2f / %.2f" [um $x1] [um $y1] $channel]
  if {![dict exists $channels $arm]} { dict set channels $arm $channel }
  if {$channel < 118.0 || abs($channel - [dict get $channels $arm]) > 0.01 || !$aligned} {
    puts "  bank $bank has a channel of $channel um, not one of at least 118 um equal to the arm's first"
    incr macro_faults
  }
  if {!$placed_ok} {
    puts "  bank $bank does not stand where the $arm arm places its tiles"
    incr macro_faults
  }
}

# Check the gaps between neighbouring tiles
foreach {bank previous direction} {1 0 x 2 1 x 3 2 x 6 4 x 7 5 x 5 4 y 7 6 y} {
  if {![dict exists $tiles $bank 0] || ![dict exists $tiles $previous 1]} continue
  if {$direction eq "x"} {
    set near [lindex [dict get $tiles $bank 0] 0]
    set far [expr {$bank < 4 ? [lindex [dict get $tiles $previous 1] 2] : [lindex [dict get $tiles $previous 0] 2]}]
  } else {
    set near [lindex [dict get $tiles $bank 0] 1]
    set far [lindex [dict get $tiles $previous 1] 3]
  }
  if {$near < $far || $near - $far > $two_um} {
    puts "  bank $bank is not within 2 um of bank $previous"
    incr macro_faults
  }
}
figure "macros placed" [expr {2 * [llength $macros]}]
verdict [expr {[llength $macros] == 8 && !$macro_faults}] "eight tiles, pins on the channels, arms as planned"

# Pins by edge
puts "Pins"
set tolerance [ord::microns_to_dbu 2.0]
set corner_reach [ord::microns_to_dbu 300.0]
set south_tiles_x $die_x
dict for {bank sets} $tiles {
  if {$bank >= 4} { set south_tiles_x [expr {min($south_tiles_x, [lindex [dict get $sets 0] 0])}] }
}
set pin_faults [dict create]
set high_layers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict lappend pin_faults unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { incr high_layers }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {$x <= $tolerance}]
  set east [expr {$x >= $die_x - $tolerance}]
  set south [expr {$y <= $tolerance}]
  set notch_edge [expr {(abs($x - $notch_x) <= $tolerance && $y >= $notch_y && $y - $notch_y <= $corner_reach) \
    || (abs($y - $notch_y) <= $tolerance && $x >= $notch_x && $x - $notch_x <= $corner_reach)}]
  switch -glob -- $name {
    row_* { set ok $west }
    col_* { set ok [expr {$south && $x < $south_tiles_x}] }
    hd_* { set ok [expr {$east && $y < $notch_y}] }
    det_* - chan_clk - chan_rst_n { set ok $notch_edge }
    clk - rst_n { set ok [expr {$south && $x < $south_tiles_x}] }
    scan_* - test_mode { set ok [expr {$west || $south}] }
    default { set ok 0 }
  }
  if {!$ok} { dict lappend pin_faults misplaced $name }
}
figure "pins off their edge" [expr {[dict exists $pin_faults misplaced] ? [llength [dict get $pin_faults misplaced]] : 0}]
figure "pins unplaced" [expr {[dict exists $pin_faults unplaced] ? [llength [dict get $pin_faults unplaced]] : 0}]
figure "pins above Metal5" $high_layers
dict for {kind names} $pin_faults {
  puts "  $kind: [lrange $names 0 9][expr {[llength $names] > 10 ? " ..." : ""}]"
}
verdict [expr {![dict size $pin_faults] && !$high_layers}] "row west, column south, hard decisions east, detector on the notch"

# Routing layers
puts "Routing layers"
set settings [read [open flow/config.mk]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} { incr signal_above }
  }
}
figure "flow signal layers" "$min_layer to $max_layer"
figure "signal shapes above Metal5" $signal_above
verdict [expr {$max_layer eq "Metal5" && !$signal_above}] "signals on Metal1 to Metal5"

# Supply connections
puts "Supplies"
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
figure "supply pins without a net" $open_supply
verdict [expr {!$open_supply}] "every supply pin connected"

# Scan chains
# Each chain runs from scan_in to scan_out through scan inputs, within 700
# flops, and does not end on a synchronizer's first stage. Chains 18 and 19
# shift on chan_clk and the others on clk.
puts "Scan chains"
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc source_cell {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
# Follow buffers that repair may have put on a scan path
proc scan_loads {net} {
  set loads {}
  set ports {}
  foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lassign [scan_loads [[$inst findITerm X] getNet]] more more_ports
      lappend loads {*}$more
      lappend ports {*}$more_ports
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    }
  }
  return [list $loads $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
for {set chains 0} {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {incr chains} {}
set chained 0
set chain_faults 0
for {set port 0} {$port < $chains} {incr port} {
  lassign [scan_loads [[$block findBTerm "scan_in\[$port\]"] getNet]] loads ports
  set length 0
  set domains {}
  set last NULL
  set ending ""
  while {[llength $loads] == 1 && $length <= 20000} {
    set last [lindex $loads 0]
    incr length
    set domain [clock_root [[$last findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    lassign [scan_loads [[$last findITerm Q] getNet]] loads ports
    set scan_ports [lsearch -all -inline -glob $ports scan_out*]
    if {[llength $scan_ports]} {
      set ending [lindex $scan_ports 0]
      break
    }
  }
  incr chained $length
  set first_stage 0
  if {$last ne "NULL"} {
    if {[string match *sync*.stage1_q* [$last getName]]} { set first_stage 1 }
    set driver [source_cell [[$last findITerm D] getNet]]
    if {$driver ne "NULL"} {
      if {[[$driver getMaster] getName] eq "sg13g2_tiehi"} { set first_stage 1 }
      if {[string match sg13g2_sdf* [[$driver getMaster] getName]] \
        && [clock_root [[$driver findITerm CLK] getNet]] ne [lindex $domains 0]} { set first_stage 1 }
    }
  }
  set clock [expr {$port >= $chains - 2 ? "chan_clk" : "clk"}]
  set ok [expr {$ending eq "scan_out\[$port\]" && $length > 0 && $length <= 700 && $domains eq $clock && !$first_stage}]
  figure "chain $port" "$length flops on [join $domains ,] to [expr {$ending eq "" ? "nothing" : $ending}][expr {$first_stage ? ", ends on a first stage" : ""}]"
  if {!$ok} { incr chain_faults }
}
figure "scan flops" $scan_flops
figure "scan flops in chains" $chained
verdict [expr {$chains == 20 && !$chain_faults && $chained == $scan_flops}] "20 chains, 18 and 19 on chan_clk, at most 700 flops, no first stage at an end"

# Choose the rev B flop's chain as the ECO does
# On rev B the flop is in place already, and must sit in a clk chain.
source flow/scan_room.tcl
set eco_flop NULL
foreach inst [$block getInsts] {
  if {[string match u_fill.early_stall* [$inst getName]]} { set eco_flop $inst }
}
if {$eco_flop eq "NULL"} {
  lassign [scan_room::anchor $block] anchor_x anchor_y reset_root
  set room [scan_room::select $block $anchor_x $anchor_y $reset_root]
  figure "flag flops' centre um" [format "%.2f, %.2f" [um $anchor_x] [um $anchor_y]]
  if {[llength $room]} {
    figure "ECO chain" "[dict get $room port], [dict get $room length] flops"
    figure "ECO flop follows" [[dict get $room flop] getName]
    figure "its distance um" [format "%.1f" [um [dict get $room distance]]]
  } else {
    figure "ECO chain" none
  }
  verdict [llength $room] "a clk chain with room for the ECO flop within 100 um of the flag flops"
} else {
  set eco_chain none
  dict for {port flops} [scan_room::chains $block] {
    if {$port < $chains - 2 && $eco_flop in $flops} { set eco_chain $port }
  }
  figure "ECO flop chain" $eco_chain
  verdict [expr {$eco_chain ne "none"}] "the ECO flop in a clk chain"
}

# Flow constraints on the placed netlist
puts "Constraints"
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
set unmatched [regexp -all {STA-0349|STA-0471|STA-0366|STA-0367|not found} $messages]
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $messages -> unconstrained
figure "constraints that match nothing" $unmatched
figure "unconstrained endpoints" $unconstrained
verdict [expr {!$unmatched && !$unconstrained}] "every constraint matches and every endpoint is constrained"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses of the targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
