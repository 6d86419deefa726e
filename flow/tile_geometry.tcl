# Bank tile geometry

# Return the tile rows' figures in um
# Each arm holds four tiles of two SRAMs on their short side with a channel
# between them. The tiles sit flush with the core's outer edge of the arm and
# leave a gap of 20 um toward the hub; the channels share the rest of the
# arm's core width, in whole sites. Neighbouring tiles stand 1.92 um apart:
# abutted SRAMs left under 1.8 um of p-well between their n-wells (0.225 um
# inside each edge), 4 NW.b1 markers at each of the 6 joints of run
# layout-4. Run layout-4 had 118 um channels with
# 20 um at both ends of each arm, and its global route overflowed at the
# channel mouths (up to 471 nets a mouth for about 417 vertical tracks).
proc ::tile_geometry {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set macro [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
  set short [ord::dbu_to_microns [$macro getHeight]]
  set long [ord::dbu_to_microns [$macro getWidth]]
  set gap 20.0
  set tile_gap 1.92
  set site 0.48

  # Share the arm among the channels
  set arm [expr {min($notch_x - $core_left, $core_right - $notch_x)}]
  set channel [expr {floor(($arm - $gap - 3 * $tile_gap - 8 * $short) / 4 / $site) * $site}]
  if {$channel < 118.0} {
    error "Tiles: channel of $channel um is below 118 um"
  }
  set tile_width [expr {2 * $short + $channel}]
  set tile_pitch [expr {$tile_width + $tile_gap}]
  set row [expr {4 * $tile_width + 3 * $tile_gap}]
  return [dict create short $short long $long gap $gap channel $channel \
    tile_width $tile_width tile_pitch $tile_pitch north_west $core_left \
    north_east [expr {$core_left + $row}] \
    south_west [expr {$core_right - $row}] south_east $core_right]
}
