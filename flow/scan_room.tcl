# Scan chain room for the rev B flop

namespace eval ::scan_room {
  variable anchor_pattern {u_sched.flags_pair_q*}
  variable reach_um 100.0
  variable max_length 700
}

# Net at the head of a buffer chain
proc ::scan_room::driver_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Centre and reset tree of the scheduler's flag flops
# They hold the window rule's stored occupancy counts, which the ECO
# rewires, and its new flop shares their reset.
proc ::scan_room::anchor {block} {
  variable anchor_pattern
  set sum_x 0
  set sum_y 0
  set count 0
  set reset_root NULL
  foreach inst [$block getInsts] {
    if {![string match $anchor_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
    set reset [$inst findITerm RESET_B]
    if {$reset_root eq "NULL" && $reset ne "NULL"} {
      set reset_root [driver_root [$reset getNet]]
    }
  }
  if {!$count} { error "Scan room: no cell matches $anchor_pattern" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $reset_root]
}

# Next flop of a chain, through the buffers and delay cells of repair
proc ::scan_room::next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

# Flops of every chain in shift order, by scan port index
proc ::scan_room::chains {block} {
  set chains [dict create]
  for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
    set flops {}
    set flop [next_flop [[$block findBTerm "scan_in\[$port\]"] getNet]]
    while {$flop ne "NULL" && [llength $flops] <= 20000} {
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} break
      set flop [next_flop $net]
    }
    dict set chains $port $flops
  }
  return $chains
}

# Choose the chain of the rev B flop
# The flop goes in after the reset flop nearest the given place whose chain
# shifts on clk, holds fewer than 700 flops and whose reset comes from the
# given tree. Places over 100 um away do not count. The last two chains
# shift chan_clk. The result is empty when no flop qualifies.
proc ::scan_room::select {block x y reset_root} {
  variable reach_um
  variable max_length
  set chains [chains $block]
  set clock_chains [expr {[dict size $chains] - 2}]
  set reach [ord::microns_to_dbu $reach_um]
  set best {}
  set best_distance inf
  dict for {port flops} $chains {
    if {$port >= $clock_chains || [llength $flops] >= $max_length} continue
    foreach flop $flops {
      if {![string match sg13g2_sdfrbpq* [[$flop getMaster] getName]]} continue
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance > $reach || $distance >= $best_distance} continue
      if {[driver_root [[$flop findITerm RESET_B] getNet]] ne $reset_root} continue
      set best [dict create flop $flop port $port length [llength $flops] distance $distance]
      set best_distance $distance
    }
  }
  return $best
}
