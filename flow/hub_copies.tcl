# Hub register copies beside their unit

# The scheduler loads one copy of its grants for each tile and window, and
# the readout one copy of its read for each tile. Their loads lie across the
# die, so global placement drew the copies and the decision logic behind
# them toward the tiles: the placed worst path of run layout-7 ran from a
# copy in u_sched through 0.3 pF wires back into the loop (-5.241 ns). Each
# copy stays fixed at its unit's place through the second global placement,
# which draws the unit there too, so the wire to the tile starts at a
# register beside the unit.
proc ::hub_copy_groups {block} {
  set groups [dict create u_sched {} u_hd {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_sched|u_hd)\.} $name -> unit]} continue
    if {[regexp {copy} $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend groups $unit $inst
    }
  }
  return $groups
}

# Hold each copy register at its unit's planned place
# The scheduler stands at the junction of the arms, 200 um west of and
# 150 um below the notch corner, and the readout 100 um west of the south
# arm, halfway up, between the scheduler and the south tiles. In the east
# strip beside the hard-decision pins the readout's control was 1.6 mm from
# the scheduler and the fill that it talks to each cycle, and its path from
# ro_done to ro_count placed at -3.419 ns (run layout-9).
# The copies stand in a square array 4.8 um by one row apart. Stacked on one
# point, the timing-driven placer's buffering stopped on a net whose 17 loads
# had one location (RSZ-2008, wire step options empty).
proc ::hold_hub_copies {block} {
  set die [$block getDieArea]
  set notch_x [ord::dbu_to_microns [expr {[$die xMax] / 2}]]
  set notch_y [ord::dbu_to_microns [expr {[$die yMax] / 2}]]
  set places [dict create \
    u_sched [list [expr {$notch_x - 200.0}] [expr {$notch_y - 150.0}]] \
    u_hd [list [expr {$notch_x - 100.0}] [expr {$notch_y / 2}]]]
  dict for {unit copies} [hub_copy_groups $block] {
    if {![llength $copies]} {
      error "Hub copies: $unit has no copy registers"
    }
    lassign [dict get $places $unit] x y
    set columns [expr {int(ceil(sqrt([llength $copies])))}]
    set index 0
    foreach inst $copies {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      $inst setLocation [ord::microns_to_dbu [expr {$x + 4.8 * $column}]] [ord::microns_to_dbu [expr {$y + 3.78 * $row}]]
      $inst setPlacementStatus FIRM
      incr index
    }
    puts [format "Hub copies: %d copies of %s held at (%.1f, %.1f) um" [llength $copies] $unit $x $y]
  }
}

# Find the fill's beat registers
proc ::fill_beat_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_fill\.shift_(value|enable)_q} [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Hold the fill's beat registers beside the FIFO
# The beat registers end the FIFO read, the track gather and the lane
# rotation, and their loads are the 1,024 staging flops, which spread over
# the south half toward their banks. Placed freely, they followed their
# loads: their median stood 1.1 mm (run layout-36) and 2.3 mm (run
# layout-31) from the FIFO's read pointer, and the path from the read
# pointer through the rotation to them placed at -6.620 ns (layout-36).
# They are held 50 um east of and 140 um below the notch corner, in the
# strip between the notch and the south arm's top macros, beside the
# detector pins that draw the FIFO. The rotation then stays with the FIFO,
# and the wire to the staging words starts at a register.
proc ::hold_fill_beat_registers {block} {
  set registers [fill_beat_registers $block]
  if {![llength $registers]} {
    error "Fill beat registers: none found"
  }
  set die [$block getDieArea]
  set x0 [expr {[$die xMax] / 2 + [ord::microns_to_dbu 50.0]}]
  set y0 [expr {[$die yMax] / 2 - [ord::microns_to_dbu 140.0]}]
  set columns [expr {int(ceil(sqrt([llength $registers])))}]
  set index 0
  foreach inst $registers {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {$x0 + [ord::microns_to_dbu [expr {4.8 * $column}]]}] [expr {$y0 + [ord::microns_to_dbu [expr {3.78 * $row}]]}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Fill beat registers: %d held at (%.1f, %.1f) um" [llength $registers] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}

# Let the copies and the beat registers move again for legalization
proc ::release_hub_copies {block} {
  set released 0
  dict for {unit copies} [hub_copy_groups $block] {
    foreach inst $copies {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  foreach inst [fill_beat_registers $block] {
    $inst setPlacementStatus PLACED
    incr released
  }
  puts "Hub copies: $released copies and fill beat registers released"
}
