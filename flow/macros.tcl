# Bank tiles

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die xMax]]
set notch_x [expr {$width / 2}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set macro [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
source flow/tile_geometry.tcl
set tiles [tile_geometry $block]
set macro_short [dict get $tiles short]
set macro_long [dict get $tiles long]
set channel [dict get $tiles channel]
set halo [dict get $tiles gap]
set tile_width [dict get $tiles tile_width]
set tile_pitch [dict get $tiles tile_pitch]
puts [format "Macros: channels of %.2f um, tiles of %.2f um" $channel $tile_width]

# Arms: banks 0 to 3 hang from the north edge of the west arm, banks 4 to 7
# stand on the south edge at the east end of the south arm
set north_west [dict get $tiles north_west]
set north_y [expr {$core_top - $macro_long}]
set south_west [dict get $tiles south_west]
set south_y $core_bottom

# Place each macro of a tile with its pin edge on the channel
# R90 turns the pin edge east, MXR90 west, with the bits in the same order.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$macro getName]} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\].*u_sram_set(\d)} [$inst getName] -> bank set]} {
    error "Macros: [$inst getName] names no tile and set"
  }
  if {$bank < 4} {
    set x [expr {$north_west + $bank * $tile_pitch}]
    set y $north_y
  } else {
    set x [expr {$south_west + ($bank - 4) * $tile_pitch}]
    set y $south_y
  }
  if {$set == 0} {
    set orient R90
  } else {
    set x [expr {$x + $macro_short + $channel}]
    set orient MXR90
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macros: bank %d set %d at (%.2f, %.2f) %s  %s" $bank $set $x $y $orient [$inst getName]]
  incr placed
}
if {$placed != 16} {
  error "Macros: placed $placed of 16 SRAMs"
}

# Halos at the arms' inner ends and toward the hub
# The channels stay open at both ends, so their mouths face the hub. The
# arms' outer ends are flush with the core.
proc halo_blockage {block x1 y1 x2 y2} {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
set north_east [dict get $tiles north_east]
halo_blockage $block $north_east $north_y $notch_x $core_top
halo_blockage $block $notch_x $south_y $south_west [expr {$south_y + $macro_long}]
for {set tile 0} {$tile < 4} {incr tile} {
  foreach side {0 1} {
    set offset [expr {$tile * $tile_pitch + $side * ($macro_short + $channel)}]
    set x [expr {$north_west + $offset}]
    halo_blockage $block $x [expr {$north_y - $halo}] [expr {$x + $macro_short}] $north_y
    set x [expr {$south_west + $offset}]
    set top [expr {$south_y + $macro_long}]
    halo_blockage $block $x $top [expr {$x + $macro_short}] [expr {$top + $halo}]
  }
}


# Mark each tile's cells
# The tile's named cells and the unnamed gates that connect only to them
# get the property tile_bank. Placement then keeps them in their own channel
# (flow/tile_cells.tcl). Two passes reach gates two levels from a tile
# register. Clock, reset and wide nets are not followed.
source flow/tile_cells.tcl
set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_tile\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set member $inst $bank
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $member $inst] || [[$inst getMaster] isBlock]} continue
    if {![string match {_*} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set banks {}
    set foreign 0
    foreach neighbour [signal_neighbours $inst] {
      if {[dict exists $member $neighbour]} {
        lappend banks [dict get $member $neighbour]
      } elseif {![string match {_*} [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
        set foreign 1
      }
    }
    set banks [lsort -unique $banks]
    if {!$foreign && [llength $banks] == 1} {
      lappend added $inst [lindex $banks 0]
    }
  }
  foreach {inst bank} $added {
    dict set member $inst $bank
  }
  puts "Tiles: pass $pass added [expr {[llength $added] / 2}] unnamed gates"
}
set tile_cells [dict create]
dict for {inst bank} $member {
  odb::dbIntProperty_create $inst tile_bank $bank
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr tile_cells $bank
  if {![info exists tile_area($bank)]} { set tile_area($bank) 0.0 }
  set tile_area($bank) [expr {$tile_area($bank) + $area}]
}
for {set bank 0} {$bank < 8} {incr bank} {
  puts [format "Tiles: bank %d has %d cells, %.0f um2" $bank [dict get $tile_cells $bank] $tile_area($bank)]
}
