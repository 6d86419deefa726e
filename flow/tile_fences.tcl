# Tile cells in their channels

# Each tile's cells stand in the channel between its two macros, and no
# other cell does, so the channel's tracks carry the tile's own nets. The
# placer's own fences fail on this floorplan (GPL-0305 and GPL-0307, after a
# negative region utilization, since the notch and halo blockages count
# against every region). So the tile cells are seeded in strips along their
# channel's pin edges, a hard blockage over the rest of each channel keeps
# the hub's cells out through the second global placement, and the channels
# only then become exclusive regions for legalization. Held fixed, the
# seeded cells stacked on one another, and global placement then drove the
# hub's cells apart (HPWL twenty times layout-9's), with or without the
# blockages. In run layout-9 the placer had filled the channels with
# 14,800 hub cells that were pushed back to the mouths afterwards, and
# legalization then moved 20,643 cells by more than 50 um and added 6.0 m
# of wire.
source flow/tile_cells.tcl

# Clamp a location into a channel box, away from its edges
proc ::clamp_into {box inst x y} {
  lassign $box x0 y0 x1 y1
  set margin [ord::microns_to_dbu 2.0]
  set x [expr {min(max($x, $x0 + $margin), $x1 - $margin - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $y0 + $margin), $y1 - $margin - [[$inst getMaster] getHeight])}]
  return [list $x $y]
}

# Scale a cell's distance from the nearer pin edge into the strip there
proc ::into_strip {position size low high strip} {
  set half [expr {($high - $low) / 2.0}]
  set scale [expr {min(1.0, ($strip - $size) / $half)}]
  if {$position + $size / 2 < $low + $half} {
    return [expr {$low + int(($position - $low) * $scale)}]
  }
  return [expr {$high - $size - int(($high - $size - $position) * $scale)}]
}

# Seed the tile cells in strips along the pin edges
# A tile's cells cover about 40,200 um2 (layout-9), which fills two strips
# of 45 um along the 702.83 um pin edges to 64%.
set ::tile_strip_um 45.0
proc ::place_tile_cells {block channels members} {
  # Put each cell on a macro pin beside that pin
  set seeded [dict create]
  dict for {inst bank} $members {
    set pin ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set pin [$other getBBox]
          break
        }
      }
      if {$pin ne ""} break
    }
    if {$pin eq ""} continue
    lassign [dict get $channels $bank] x0 y0 x1 y1 direction
    if {$direction eq "down"} {
      set y [expr {([$pin yMin] + [$pin yMax] - [[$inst getMaster] getHeight]) / 2}]
      set x [expr {abs([$pin xMin] - $x0) < abs([$pin xMin] - $x1) ? $x0 : $x1}]
    } else {
      set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
      set y [expr {abs([$pin yMin] - $y0) < abs([$pin yMin] - $y1) ? $y0 : $y1}]
    }
    $inst setLocation {*}[clamp_into [dict get $channels $bank] $inst $x $y]
    dict set seeded $inst 1
  }
  set beside [dict size $seeded]

  # Move the other cells to the centre of their seeded neighbours
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved {}
    dict for {inst bank} $members {
      if {[dict exists $seeded $inst]} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach neighbour [signal_neighbours $inst] {
        if {[dict exists $seeded $neighbour]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        lappend moved $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
    foreach {inst x y} $moved {
      $inst setLocation {*}[clamp_into [dict get $channels [dict get $members $inst]] $inst $x $y]
      dict set seeded $inst 1
    }
  }

  # Clamp the rest and move every tile cell into a strip along a pin edge
  set strip [ord::microns_to_dbu $::tile_strip_um]
  set clamped 0
  dict for {inst bank} $members {
    if {![dict exists $seeded $inst]} {
      $inst setLocation {*}[clamp_into [dict get $channels $bank] $inst {*}[$inst getLocation]]
      incr clamped
    }
    lassign [dict get $channels $bank] x0 y0 x1 y1 direction
    lassign [$inst getLocation] x y
    if {$direction eq "down"} {
      set x [into_strip $x [[$inst getMaster] getWidth] $x0 $x1 $strip]
    } else {
      set y [into_strip $y [[$inst getMaster] getHeight] $y0 $y1 $strip]
    }
    $inst setLocation $x $y
  }
  return [list $beside [expr {[dict size $seeded] - $beside}] $clamped]
}

# Seed the tile cells, move the other cells out and block the channels' middles
# Move the cells that are not the tile's own out past the channel's mouth
proc ::move_out_of_channels {block channels members} {
  set margin [ord::microns_to_dbu 2.0]
  set moved_out 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict for {bank box} $channels {
      lassign $box x0 y0 x1 y1 direction exit
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      if {$direction eq "down"} {
        set y [expr {$exit - $margin - [[$inst getMaster] getHeight]}]
      } else {
        set x [expr {$exit - $margin - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x $y
      incr moved_out
      break
    }
  }
  return $moved_out
}

proc ::seed_tiles {block} {
  set channels [tile_channels $block -20.0]
  set members [tile_members $block]
  lassign [place_tile_cells $block $channels $members] beside centred clamped

  # Move every other cell out past its channel's mouth
  # Global placement cannot push a cell out of a large blockage, since the
  # density inside is even. Layout-10's first try kept 0.6 of its overflow
  # with the hub cells left in the channels.
  set moved_out [move_out_of_channels $block $channels $members]

  # Block the middle of each channel for every other cell
  # The strips along the pin edges stay open for the tile cells.
  set strip [ord::microns_to_dbu $::tile_strip_um]
  dict for {bank box} $channels {
    lassign $box x0 y0 x1 y1 direction
    if {$direction eq "down"} {
      set blockage [odb::dbBlockage_create $block [expr {$x0 + $strip}] $y0 [expr {$x1 - $strip}] $y1]
    } else {
      set blockage [odb::dbBlockage_create $block $x0 [expr {$y0 + $strip}] $x1 [expr {$y1 - $strip}]]
    }
    odb::dbIntProperty_create $blockage tile_channel $bank
  }
  puts "Tiles: [dict size $members] cells seeded, $beside beside their macro pin, $centred among their neighbours, $clamped clamped, $moved_out other cells moved out"
}

# Turn the channels into exclusive regions for legalization
proc ::release_tiles {block} {
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[odb::dbIntProperty_find $blockage tile_channel] ne "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  set channels [tile_channels $block -20.0]
  set members [tile_members $block]
  set groups [dict create]

  # Bring each region's edges in to whole rows and sites
  # The macros' edges cut rows, and a region whose edge cuts a row failed
  # legalization on a tie cell set at a macro pin in its corner (DPL-0017,
  # runs layout-30 and layout-40). A cell left outside the smaller region
  # is moved into it by the legalizer.
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict for {bank box} $channels {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$row_x + int(ceil(double($x0 - $row_x) / $site_width)) * $site_width}]
    set x1 [expr {$row_x + int(floor(double($x1 - $row_x) / $site_width)) * $site_width}]
    set y0 [expr {$row_y + int(ceil(double($y0 - $row_y) / $row_height)) * $row_height}]
    set y1 [expr {$row_y + int(floor(double($y1 - $row_y) / $row_height)) * $row_height}]
    dict set channels $bank [lreplace $box 0 3 $x0 $y0 $x1 $y1]
  }

  dict for {bank box} $channels {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block tile_fence_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict set groups $bank [odb::dbGroup_create $region tile_fence_$bank]
  }
  dict for {inst bank} $members {
    [dict get $groups $bank] addInst $inst
  }

  # Seed the tile cells again
  # Global placement draws most of them toward the hub. Clamped back into
  # the channel they piled up at its mouth (13,488 of 18,392 cells), and the
  # lower third of each north-west channel overflowed (run layout-10).
  lassign [place_tile_cells $block $channels $members] beside centred clamped

  # Move the other cells that the placer put in the open strips
  # Left there, they joined the tile's region at legalization. In run
  # layout-18 each north-west channel held 500 to 740 cells besides the
  # tile's own after the tree, and their nets ran through the mouth and over
  # the macros to the next channel.
  set foreign [move_out_of_channels $block $channels $members]
  puts "Tiles: $removed channel blockages removed, [dict size $members] cells in [dict size $groups] exclusive regions, $beside beside their macro pin, $centred among their neighbours, $foreign other cells moved out of the strips"
}

# Put new cells that stand in a channel or on a macro into the tile's group
# Repair and clock buffers join no group, and legalization would move a
# buffer out of the exclusive region, up to 700 um to the channel's mouth.
# The clock tree also puts buffers on the macros, whose nearest free rows
# are in the channel (four DPL-0036 failures in run layout-10).
proc ::join_tile_fences {block} {
  set boxes {}
  set groups [dict create]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![regexp {^tile_fence_(\d+)$} [$region getName] -> bank]} continue
    dict set groups $bank $group
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> bank] || ![dict exists $groups $bank]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $groups $bank]]
  }
  # Collect the hard blockages and the core
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]

  set joined 0
  set centred 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue

    # Join only the buffers, inverters, delay cells and ties that the flow adds
    # The hub's own logic is legalized outside the channels.
    if {[regexp {^_\d+_$} [$inst getName]] || ![regexp {^sg13g2_(buf|inv|dlygate|tie|antenna)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y

    # Move a cell off the core or under a blockage to the centre of its nets
    # The clock tree put leaf buffers of the north-west tiles on the die's
    # top edge, 660 um above the tiles, where the rows are blocked (14
    # DPL-0036 failures in run layout-11).
    set off [expr {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]}]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set off 1 }
    }
    if {$off} {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] other_x other_y
          incr sum_x $other_x
          incr sum_y $other_y
          incr count
        }
      }
      if {$count} {
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        $inst setLocation $x $y
        incr centred
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Tiles: $centred cells moved off the blocked rows, $joined new cells joined their channel's region"
}

# Join new cells before every legalization of this session
# A bare call gets the flow's displacement limits (DETAIL_PLACEMENT_ARGS),
# which the clock tree stage does not see: there 18 clock buffers that the
# tree had put on the core's top edge found no site within the default 100
# rows (DPL-0036).
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    join_tile_fences [ord::get_db_block]
    if {![llength $args]} {
      set args [list -max_displacement {1000 700}]
    }
    uplevel 1 [list ::detailed_placement_stock {*}$args]
  }
}

# Drop the tile regions
# They keep the hub's cells out of the channels through placement. With
# them, legalization after the clock tree stopped on a tile flop at a
# region's corner (DPL-0017, run layout-11), and the tree's and repair's
# buffers legalize near where they stand without them.
proc ::drop_tile_fences {block} {
  set dropped 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match tile_fence_* [$region getName]]} continue
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr dropped
  }
  puts "Tiles: $dropped tile regions dropped"
}
