# Rev B early-stall ECO

# Read the routed rev A database and the patch
read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_revb_
set added {}
set removed {}
set touched [dict create]
puts "ECO: [llength $patch_registers] registers and [llength $patch_gates] gates in the patch"

# Open the incremental global route
source flow/fastroute.tcl
source flow/scan_room.tcl
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -start_incremental -allow_congestion

# Look up a netlist name, whose brackets the database keeps escaped
proc find_inst {name} {
  global block
  set found [$block findInst $name]
  if {$found eq "NULL"} { set found [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $found
}

proc find_net {name} {
  global block
  set found [$block findNet $name]
  if {$found eq "NULL"} { set found [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $found
}

# Find the database net of a patch reference
proc reference_net {reference} {
  global block prefix
  lassign $reference kind name pin net
  switch $kind {
    new {
      set found [$block findNet $prefix$name]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block $prefix$name]
      }
      return $found
    }
    register {
      set inst [find_inst "$name\$_DFF_PN0_"]
      if {$inst eq "NULL"} { set inst [find_inst "$name\$_DFF_PN1_"] }
      if {$inst eq "NULL"} { set inst [find_inst "$name\$_DFF_P_"] }
      if {$inst eq "NULL"} { error "ECO: no register $name in the database" }
      return [[$inst findITerm $pin] getNet]
    }
    instance {
      set inst [find_inst $name]
      if {$inst ne "NULL"} {
        set found [[$inst findITerm $pin] getNet]
        if {$found ne "NULL"} { return $found }
      }
      set found [find_net $net]
      if {$found eq "NULL"} { error "ECO: neither $name/$pin nor net $net is in the database" }
      return $found
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL"} { error "ECO: no port $name" }
      return [$term getNet]
    }
    default {
      error "ECO: constant inputs are not handled ($reference)"
    }
  }
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# Create the copied gates
foreach gate $patch_gates {
  set master [$db findMaster [dict get $gate master]]
  set inst [odb::dbInst_create $block $master $prefix[string trim [dict get $gate name] _]]
  lappend added $inst
  dict for {pin reference} [dict get $gate pins] {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Rewire the changed registers and create the new one
# The new register takes the scan twin of its cell, as every flop does at
# the floorplan, and keeps the name that synthesis gave it.
set new_flops {}
set old_inputs {}
set reset_of [dict create]
foreach register $patch_registers {
  set name [dict get $register name]
  set pins [dict get $register pins]
  if {[dict get $register added]} {
    regsub {^sg13g2_} [dict get $register master] {sg13g2_s} scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    lappend added $inst
    lappend new_flops $inst
    foreach pin {D Q} {
      set net [reference_net [dict get $pins $pin]]
      [$inst findITerm $pin] connect $net
      touch $net
    }
    dict set reset_of $inst [scan_room::driver_root [reference_net [dict get $pins RESET_B]]]
    continue
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "ECO: no register $name in the database" }
  set data [$inst findITerm D]
  lappend old_inputs [$data getNet]
  touch [$data getNet]
  $data disconnect
  set net [reference_net [dict get $pins D]]
  $data connect $net
  touch $net
}
puts "ECO: [llength $added] cells created, [llength $old_inputs] register inputs rewired"

# Sweep the buffers left without loads
set sweep $old_inputs
while {[llength $sweep]} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
  if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  touch $input
  lappend sweep $input
}
puts "ECO: [llength $removed] dead buffers removed"

# Place a cell in place of abutting fillers of exactly its width
# Fillers are indexed by row once. A run of fillers whose widths add up to
# the cell's width is replaced by the cell, so that no other cell moves.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y row} $fillers {
  dict set fillers $y [lsort -integer -index 0 $row]
}
set filler_rows [lsort -integer [dict keys $fillers]]
puts "ECO: fillers in [llength $filler_rows] rows"

proc place_on_fillers {inst target_x target_y} {
  global fillers filler_rows removed
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  set keyed [lmap y $filler_rows {list [expr {abs($y - $target_y)}] $y}]
  foreach pair [lsort -integer -index 0 $keyed] {
    lassign $pair distance y
    if {$distance >= $best_cost} break
    set row [dict get $fillers $y]
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] start
      set sum 0
      set end [expr {$start}]
      for {set last $first} {$last < $count && $sum < $width} {incr last} {
        lassign [lindex $row $last] x w
        if {$x != $end} break
        incr sum $w
        set end [expr {$x + $w}]
      }
      if {$sum != $width} continue
      set cost [expr {abs($start - $target_x) + abs($y - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first [expr {$last - 1}]]
      }
    }
  }
  if {![llength $best]} { error "ECO: no free sites for [$inst getName]" }
  lassign $best y first last
  set row [dict get $fillers $y]
  set orient [[lindex $row $first 2] getOrient]
  foreach entry [lrange $row $first $last] {
    lappend removed [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fillers $y [lreplace $row $first $last]
  $inst setOrient $orient
  $inst setLocation [lindex [lindex $row $first] 0] $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

# Centre of the placed cells on a cell's nets
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place the gates near their placed neighbours
set waiting [lmap inst $added {expr {$inst in $new_flops ? [continue] : $inst}}]
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set later {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend later $inst
      continue
    }
    place_on_fillers $inst {*}$centre
  }
  set waiting $later
}
if {[llength $waiting]} { error "ECO: [llength $waiting] cells have no placed neighbour" }

# Follow a scan path through buffers and delay cells
# A chain runs from flop Q to the next flop's SCD, through the hold buffers
# that repair put on shift paths.
proc scan_sink {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { return [list bterm $term] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list iterm $iterm] }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [scan_sink [[$inst findITerm X] getNet]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

# Choose the clock leaf of the new flop
# A leaf is a clk tree net whose loads are all flop clock pins, with no clock
# gate between it and the clk port. The nearest leaf to the flop's logic with
# at most 7 sinks takes it, the one with fewer sinks on a tie.
set clock_port [[$block findBTerm clk] getNet]
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

foreach flop $new_flops {
  set centre [neighbour_centre $flop]
  lassign $centre flop_x flop_y
  set leaf NULL
  set leaf_cost inf
  set leaf_sinks 0
  foreach net [$block getNets] {
    set sinks 0
    set flops_only 1
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {!$flops_only || !$sinks || $sinks > 7} continue
    set cost [expr {abs($sum_x / $sinks - $flop_x) + abs($sum_y / $sinks - $flop_y)}]
    if {$cost < $leaf_cost || ($cost == $leaf_cost && $sinks < $leaf_sinks)} {
      if {[clock_root $net] ne [$clock_port getName]} continue
      set leaf $net
      set leaf_cost $cost
      set leaf_sinks $sinks
      set leaf_centre [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    }
  }
  if {$leaf eq "NULL"} {
    error "ECO: no clk leaf with at most 7 sinks for [$flop getName]"
  }
  puts "ECO: [$flop getName] joins clk leaf [$leaf getName] ($leaf_sinks sinks, [format %.1f [expr {$leaf_cost / 1000.0}]] um from its logic)"
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  place_on_fillers $flop {*}$leaf_centre

  # Take reset and scan enable from the nearest flop on the same reset
  # Some flops of a leaf have no reset, and their reset pin is tied high.
  set peer NULL
  set peer_cost inf
  lassign [$flop getLocation] x0 y0
  set reset_root [dict get $reset_of $flop]
  foreach cell [$block getInsts] {
    if {$cell eq $flop || ![string match sg13g2_sdfrbpq* [[$cell getMaster] getName]]} continue
    lassign [$cell getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) >= $peer_cost} continue
    if {[scan_room::driver_root [[$cell findITerm RESET_B] getNet]] ne $reset_root} continue
    set cost [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$cost < $peer_cost} {
      set peer $cell
      set peer_cost $cost
    }
  }
  if {$peer eq "NULL"} { error "ECO: no flop shares the reset of [$flop getName]" }
  puts "ECO: [$flop getName] takes reset and scan enable from [$peer getName]"
  foreach pin {RESET_B SCE} {
    set net [[$peer findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }

  # Insert the flop into the chain that the floorplan check tests
  # The chain is chosen from the flag flops' centre, not from the new
  # flop, so that the check can make the same choice on rev A.
  lassign [scan_room::anchor $block] anchor_x anchor_y anchor_reset
  if {$anchor_reset ne $reset_root} {
    error "ECO: [$flop getName] is not on the reset tree of the flag flops"
  }
  set room [scan_room::select $block $anchor_x $anchor_y $reset_root]
  if {![llength $room]} {
    error "ECO: no clk chain with room has a flop on the reset tree within $scan_room::reach_um um of the flag flops"
  }
  set link [dict get $room flop]
  set scan_port "scan_in\[[dict get $room port]\]"
  lassign [scan_sink [[$link findITerm Q] getNet]] kind successor
  set into [$successor getNet]
  $successor disconnect
  $successor connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $into
  touch $into
  set distance [format %.1f [ord::dbu_to_microns [dict get $room distance]]]
  puts "ECO: [$flop getName] joins the chain from $scan_port after [$link getName], $distance um from the flag flops, [expr {[dict get $room length] + 1}] flops"
}

# Buffer the new nets over the kit's fanout limit
# The loads are cut into groups of six by position, each behind a buffer at
# the group's centre.
set buffers 0
dict for {name net} $touched {
  if {![string match $prefix* $name]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {$x + $y}] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 6} {
    set group [lrange $loads $first [expr {$first + 5}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${name}_buffer_[incr buffers]"]
    set branch [odb::dbNet_create $block "${name}_branch_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach pair $group {
      set iterm [lindex $pair 1]
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_on_fillers $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend added $buffer
    touch $branch
  }
}
puts "ECO: $buffers buffers on high-fanout nets"

# Join the supplies
global_connect

# Route the touched nets again
set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -allow_congestion

# Record what changed
set report [open $::env(ECO_REPORTS)/eco_changes.rpt w]
set removed_logic [lsearch -all -inline -not -glob $removed FILLER*]
set removed_fill [expr {[llength $removed] - [llength $removed_logic]}]
puts $report "added [llength $added]"
foreach inst $added { puts $report "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
puts $report "removed [llength $removed_logic] logic cells and $removed_fill fillers"
foreach name $removed { puts $report "  removed $name" }
close $report
puts "ECO: [llength $added] cells added, [llength $removed_logic] logic cells and $removed_fill fillers removed, none moved"

# Keep the globally routed database for the detailed route
write_db $::env(ECO_RESULTS)/6_0_eco_grt.odb
write_verilog $::env(ECO_RESULTS)/6_0_eco_grt.v
