# Bank tiles

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set notch_x [expr {$width / 2}]

set macro [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
source flow/tile_geometry.tcl
set tiles [tile_geometry $block]
set short [dict get $tiles short]
set long [dict get $tiles long]
set halo [dict get $tiles gap]
puts [format "Macros: north-west channels of %.2f um, south channels of %.2f um" \
  [dict get $tiles channel] [dict get $tiles south_channel]]

# Place each macro of a tile with its pin edge on the channel
# R90 turns the pin edge east and MXR90 west, MX turns it up and R0 keeps it
# down, with the bits in the same order.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$macro getName]} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\].*u_sram_set(\d)} [$inst getName] -> bank set]} {
    error "Macros: [$inst getName] names no tile and set"
  }
  lassign [tile_macro_place $tiles $bank $set] x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macros: bank %d set %d at (%.2f, %.2f) %s  %s" $bank $set $x $y $orient [$inst getName]]
  incr placed
}
if {$placed != 16} {
  error "Macros: placed $placed of 16 SRAMs"
}

# Stop if an SRAM pin's global-route gcell lies wholly over its macro
# 0.5 um leaves a pin's gcell a twelfth open to the channel at the least.
source flow/pin_gcells.tcl
if {[sram_pin_gcell_room $block] < [ord::microns_to_dbu 0.5]} {
  error "Macros: an SRAM pin edge lies within 0.5 um past a global-route gcell boundary"
}

# Halos in front of the macro ends that face the hub or the east strip
# The channels stay open, so their mouths face the hub.
proc halo_blockage {block x1 y1 x2 y2} {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
set north_bottom [dict get $tiles north_bottom]
halo_blockage $block [dict get $tiles north_east] $north_bottom $notch_x [expr {$north_bottom + $long}]

set south_west [dict get $tiles south_west]
set south_east [dict get $tiles south_east]
for {set bank 0} {$bank < 8} {incr bank} {
  foreach set {0 1} {
    lassign [tile_macro_place $tiles $bank $set] x y
    if {$bank < 4} {
      halo_blockage $block $x [expr {$y - $halo}] [expr {$x + $short}] $y
    } elseif {$bank < 6} {
      halo_blockage $block [expr {$x - $halo}] $y $x [expr {$y + $short}]
    } else {
      halo_blockage $block $south_east $y [expr {$south_east + $halo}] [expr {$y + $short}]
    }
  }
}

# Mark each tile's cells
# Synthesis maps each tile on its own (flow/synth.tcl), so every cell of a
# tile carries the tile's name. Those cells get the property tile_bank, and
# so does a tie cell that serves one tile's pins alone. Placement
# keeps them in their own channel (flow/tile_fences.tcl). The windows stand
# in the hub at their channel's mouth: a north-west channel has no room for
# one, and in the south channels the windows' compares at the end of the
# grant wire missed setup by 4.71 ns after placement (run layout-7c).
source flow/tile_cells.tcl
set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_tile\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set member $inst $bank
  }
}

# Add the ties that serve one tile alone
set ties 0
foreach inst [$block getInsts] {
  if {[dict exists $member $inst] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set banks {}
  foreach neighbour [signal_neighbours $inst] {
    if {[dict exists $member $neighbour]} {
      lappend banks [dict get $member $neighbour]
    } else {
      lappend banks -
    }
  }
  set banks [lsort -unique $banks]
  if {[llength $banks] == 1 && $banks ne "-"} {
    dict set member $inst [lindex $banks 0]
    incr ties
  }
}
puts "Tiles: $ties tie cells joined their tile"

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
