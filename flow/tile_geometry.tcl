# Bank tile geometry

source flow/pin_gcells.tcl

# Return the tiles' figures in um
# The north-west arm holds banks 0 to 3 as R90 and MXR90 pairs in a row,
# with upright channels whose mouths face the hub below. The four tiles sit
# flush with the core's west and top edges, and the channels share the rest
# of the arm's core width in whole sites, as near an equal share as keeps
# the pin edges off the gcell boundaries. The 673 um of the arm below the
# tiles join the hub: with the tiles 20 um above the arm's lower edge, the
# hub's cells filled 59% of it after the clock tree and repair, over 80% in
# the squares below the mouths, and the detailed route did not converge
# there (run layout-45).
# The south arm holds banks 4 to 7 as MX and R0 pairs in two columns of two,
# with level channels that open west into the hub and run on through both
# columns. Its channel height is derived in the specification (Channel
# sizes): 88 rows (332.64 um), which leaves 160.84 um of strip under the
# notch for the detector FIFO. Taller channels squeezed the FIFO east and
# into the upper channels (95 and 98 rows, runs layout-17 and layout-15).
# Neighbouring tiles stand 1.92 um apart: abutted SRAMs left under 1.8 um
# of p-well between their n-wells (NW.b1, run layout-4).
proc ::tile_geometry {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
  set notch_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set macro [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
  set short [ord::dbu_to_microns [$macro getHeight]]
  set long [ord::dbu_to_microns [$macro getWidth]]
  set gap 20.0
  set tile_gap 1.92
  set site 0.48
  set row 3.78

  # Share the north-west arm among its channels
  set arm [expr {$notch_x - $core_left}]
  set channel [expr {floor(($arm - $gap - 3 * $tile_gap - 8 * $short) / 4 / $site) * $site}]
  # Widen or narrow the channels by whole sites until every pin edge
  # clears the global router's gcell boundaries (flow/pin_gcells.tcl) by
  # 1 um: the gcells are 15 Metal3 tracks of 0.42 um (flow/tracks.tcl).
  # The arm's share left bank 3's set 0 pins across a boundary (run
  # layout-14); one site more moves the four tiles' pin edges 1.55 to
  # 3.29 um clear of theirs.
  set gcell [expr {15 * 0.42}]
  set pin_depth 0.5
  set shared $channel
  set channel ""
  foreach step {0 1 -1 2 -2 3 -3} {
    set trial [expr {$shared + $step * $site}]
    set pitch [expr {2 * $short + $trial + $tile_gap}]
    set room $gcell
    for {set bank 0} {$bank < 4} {incr bank} {
      set east_edge [expr {$core_left + $bank * $pitch + $short}]
      set west_edge [expr {$east_edge + $trial}]
      set room [expr {min($room, [gcell_room $east_edge [expr {$east_edge - $pin_depth}] 1 $gcell], \
        [gcell_room $west_edge [expr {$west_edge + $pin_depth}] -1 $gcell])}]
    }
    if {$room >= 1.0 && $core_left + 4 * $pitch - $tile_gap <= $notch_x - 10.0} {
      set channel $trial
      break
    }
  }
  if {$channel eq ""} {
    error "Tiles: no north-west channel width near $shared um clears the gcell grid"
  }
  if {$channel < 118.0} {
    error "Tiles: north-west channel of $channel um is below 118 um"
  }
  set tile_width [expr {2 * $short + $channel}]
  set tile_pitch [expr {$tile_width + $tile_gap}]

  # Stack the south arm's tiles in two rows
  set south_channel [expr {88 * $row}]
  set south_height [expr {2 * $short + $south_channel}]
  set south_top [expr {$core_bottom + 2 * $south_height + $tile_gap}]
  if {$south_top > $notch_y - 100.0} {
    error "Tiles: the south tiles reach y = $south_top um, within 100 um of the notch"
  }
  set south_west [expr {$notch_x + $gap}]
  set south_east [expr {$south_west + 2 * $long + $tile_gap}]
  if {$south_east > $core_right - 150.0} {
    error "Tiles: the south tiles end at x = $south_east um, within 150 um of the east edge"
  }
  return [dict create short $short long $long gap $gap tile_gap $tile_gap \
    channel $channel tile_width $tile_width tile_pitch $tile_pitch \
    north_west $core_left north_east [expr {$core_left + 4 * $tile_width + 3 * $tile_gap}] \
    north_bottom [expr {$core_top - $long}] \
    south_channel $south_channel south_height $south_height south_top $south_top \
    south_west $south_west south_east $south_east south_bottom $core_bottom]
}

# Return the lower-left corner and orientation of one macro
# Set 0 stands west (R90) or below (MX) its channel, set 1 east (MXR90) or
# above (R0), so both pin edges face the channel. In the south arm banks 4
# and 5 form the west column and banks 6 and 7 the east one, lower first.
proc ::tile_macro_place {tiles bank set} {
  set short [dict get $tiles short]
  set long [dict get $tiles long]
  if {$bank < 4} {
    set x [expr {[dict get $tiles north_west] + $bank * [dict get $tiles tile_pitch]}]
    set y [dict get $tiles north_bottom]
    if {$set == 0} {
      return [list $x $y R90]
    }
    return [list [expr {$x + $short + [dict get $tiles channel]}] $y MXR90]
  }
  set column [expr {($bank - 4) / 2}]
  set level [expr {($bank - 4) % 2}]
  set x [expr {[dict get $tiles south_west] + $column * ($long + [dict get $tiles tile_gap])}]
  set y [expr {[dict get $tiles south_bottom] + $level * ([dict get $tiles south_height] + [dict get $tiles tile_gap])}]
  if {$set == 0} {
    return [list $x $y MX]
  }
  return [list $x [expr {$y + $short + [dict get $tiles south_channel]}] R0]
}
