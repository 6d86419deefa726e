# Pin placement by edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# South tiles, as the macro placement lays them out
source flow/tile_geometry.tcl
set tiles [tile_geometry $block]
set south_tiles_west [expr {[dict get $tiles south_west] - [dict get $tiles gap]}]

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
}

# Row decoder on the west edge of the hub
# The handshake pins stand between the read and write-back words, nearest
# the scheduler: the column valid from the far end of its range had 0.85 ns
# to spare at slow. The write-back word stands above them, below the
# north-west tiles. With both words below the handshake, the port's input
# and output cells filled 70% to 90% of the 100 um along the edge (run
# layout-46).
set row_handshake [lsearch -all -inline -regexp $names {^row_(rq|wb|rd)_(valid|ready)$|^row_rd_idx}]
set row_read [lsearch -all -inline -regexp $names {^row_rd_data}]
set row_write [lsearch -all -inline -regexp $names {^row_wb_data}]
set north_bottom [dict get $tiles north_bottom]
set_io_pin_constraint -pin_names $row_read -region left:[expr {0.1 * $height}]-[expr {$notch_y - 70}]
set_io_pin_constraint -pin_names $row_handshake -region left:[expr {$notch_y - 60}]-[expr {$notch_y - 20}]
set_io_pin_constraint -pin_names $row_write -region left:[expr {$notch_y - 10}]-[expr {$north_bottom - 60}]

# Test pins at the south end of the west edge
set_io_pin_constraint -pin_names [concat [lsearch -all -inline -glob $names scan_*] test_mode] \
  -region left:20-[expr {0.1 * $height - 20}]

# Column decoder on the south edge, west of the south tiles
set col_handshake [lsearch -all -inline -regexp $names {^col_(rq|wb|rd)_(valid|ready)$|^col_rd_idx}]
set col_data [lsearch -all -inline -regexp $names {^col_(rd|wb)_data}]
set_io_pin_constraint -pin_names $col_data -region bottom:40-[expr {$south_tiles_west - 190}]
set_io_pin_constraint -pin_names $col_handshake -region bottom:[expr {$south_tiles_west - 180}]-[expr {$south_tiles_west - 140}]

# Main clock and reset between the column pins and the south tiles, below the hub
set_io_pin_constraint -pin_names {clk rst_n} \
  -region bottom:[expr {$south_tiles_west - 120}]-[expr {$south_tiles_west - 40}]

# Hard decisions on the east edge of the south arm
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $names hd_*] \
  -region right:20-[expr {$notch_y - 20}]

# Detector stream on the notch's inner edges, near its corner
# These edges lie inside the die, where the pin placer does not reach, so the
# pins are drawn here: Metal3 on the vertical edge, Metal2 on the horizontal one.
set pitch 2.4
set length 1.0
set pin_width 0.3
set detector [concat chan_clk chan_rst_n [lsearch -all -inline -glob $names det_*]]
set half [expr {([llength $detector] + 1) / 2}]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
foreach name $detector index [lsearch -all $detector *] {
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  if {$index < $half} {
    set y [expr {round(($notch_y + 30 + $index * $pitch) / 0.42) * 0.42}]
    odb::dbBox_create $bpin $metal3 [ord::microns_to_dbu [expr {$notch_x - $length}]] \
      [ord::microns_to_dbu [expr {$y - $pin_width / 2}]] [ord::microns_to_dbu $notch_x] \
      [ord::microns_to_dbu [expr {$y + $pin_width / 2}]]
  } else {
    set x [expr {round(($notch_x + 30 + ($index - $half) * $pitch) / 0.48) * 0.48}]
    odb::dbBox_create $bpin $metal2 [ord::microns_to_dbu [expr {$x - $pin_width / 2}]] \
      [ord::microns_to_dbu [expr {$notch_y - $length}]] [ord::microns_to_dbu [expr {$x + $pin_width / 2}]] \
      [ord::microns_to_dbu $notch_y]
  }
  $bpin setPlacementStatus LOCKED
}
puts "Pins: [llength $detector] detector pins on the notch edges"
