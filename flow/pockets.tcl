# Routing pockets between the macros

# No signal can cross a macro upright: Metal2 and Metal4 are blocked over
# it and Metal5 runs level. In the south arm the two tile channels and the
# strip below the notch are level bands that open only at their ends, west
# into the hub and east into the margin beside the hard-decision pins, so a
# wire between two bands must leave by an end. Each north-west channel
# opens only downward into the hub. The fanout trees measured wire as if the
# macros were not there, so the trial routes of run layout-11 crossed the
# south macros where the capacity is 0 (3,278 of its 3,832 overflow with all
# of Metal2 open).
source flow/tile_geometry.tcl
source flow/tile_cells.tcl

# Return the pockets' bounds in dbu
proc ::route_pockets {block} {
  set tiles [tile_geometry $block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set bottom [dict get $tiles south_bottom]
  set short [dict get $tiles short]
  set channel [dict get $tiles south_channel]
  set height [dict get $tiles south_height]
  set gap [dict get $tiles tile_gap]
  set bands {}
  foreach low [list [expr {$bottom + $short}] [expr {$bottom + $height + $gap + $short}]] {
    lappend bands [list [ord::microns_to_dbu $low] [ord::microns_to_dbu [expr {$low + $channel}]]]
  }
  set notch_y [expr {[$die yMax] / 2}]
  lappend bands [list [ord::microns_to_dbu [dict get $tiles south_top]] $notch_y]
  set north {}
  dict for {bank box} [tile_channels $block -20.0] {
    lassign $box x0 y0 x1 y1 direction
    if {$direction eq "down"} {
      lappend north [list $bank $x0 $y0 $x1 $y1]
    }
  }
  return [dict create bands $bands north $north notch_y $notch_y \
    west [ord::microns_to_dbu [dict get $tiles south_west]] \
    east [ord::microns_to_dbu [dict get $tiles south_east]] \
    north_bottom [ord::microns_to_dbu [dict get $tiles north_bottom]] \
    notch_x [expr {[$die xMax] / 2}] core_right [$core xMax] core_bottom [$core yMin]]
}

# Return the south band that holds a point, or -1 outside the south arm
# A point over a macro row counts to the nearer band, as a macro pin does.
proc ::south_band {pockets x y} {
  if {$x < [dict get $pockets west] || $x >= [dict get $pockets east] || $y >= [dict get $pockets notch_y]} {
    return -1
  }
  set best -1
  set best_distance 0
  set index 0
  foreach band [dict get $pockets bands] {
    lassign $band y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Return a point's pocket and the point where its wires reach the hub
proc ::pocket_of {pockets x y} {
  set band [south_band $pockets $x $y]
  if {$band >= 0} {
    set west [dict get $pockets west]
    set east [dict get $pockets east]
    set exit [expr {$x - $west <= $east - $x ? $west : $east}]
    return [list south$band $exit $y]
  }
  if {$y >= [dict get $pockets north_bottom] && $x < [dict get $pockets notch_x]} {
    foreach channel [dict get $pockets north] {
      lassign $channel bank x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1} {
        return [list north$bank $x [dict get $pockets north_bottom]]
      }
    }
  }
  return [list hub $x $y]
}

# Move a point out of the south arm's macro rows to the nearer open side
# A tree buffer placed at the centre of points on both sides of the arm
# would stand on a macro.
proc ::open_point {pockets x y} {
  set west [dict get $pockets west]
  set east [dict get $pockets east]
  set margin [ord::microns_to_dbu 30.0]
  if {$x >= $west && $x < $east && $y < [dict get $pockets notch_y]} {
    set x [expr {$x - $west <= $east - $x ? $west - $margin : $east + $margin}]
  } elseif {$y >= [dict get $pockets north_bottom] && $x < [dict get $pockets notch_x]} {
    set y [expr {[dict get $pockets north_bottom] - $margin}]
  }
  return [list $x $y]
}
