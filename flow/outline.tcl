# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area that placement will see
# ABC buffers are removed after this hook, so they are left out. The flops are
# scan flops already.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} continue
  set cell_area [expr {$cell_area + $area}]
}

# Size the bounding box for 48% over the L
# The L is three quarters of the box. Tree, hold cells, ties and repair took
# the cell area from 1,271,016 to 1,770,640 um2 in run layout-1, so 40% is
# allowed for them.
set utilization 0.48
set growth 1.40
set aspect 1.2
set box_area [expr {($growth * $cell_area + $macro_area) / ($utilization * 0.75)}]
set height [expr {sqrt($box_area / $aspect)}]
set width [expr {$aspect * $height}]

# Fit four bank tiles in each arm
# A tile is two macros on their short side with a channel of at least
# 118 um between them, and each arm has room for 20 um more at both ends.
# flow/tile_geometry.tcl shares the arm's width among the channels.
set channel 118.0
set halo 20.0
set macro_short [expr {double(min([$macro_master getWidth], [$macro_master getHeight])) / $dbu}]
set tile_row [expr {8 * $macro_short + 4 * $channel + 2 * $halo}]
puts [format "Outline: cells %.0f um2 (x%.2f), macros %.0f um2, first box %.1f x %.1f um" \
  $cell_area $growth $macro_area $width $height]
if {$width / 2 < $tile_row} {
  puts [format "Outline: raising the width from %.1f to %.1f um for the tile rows" $width [expr {2 * $tile_row}]]
  set width [expr {2 * $tile_row}]
  set height [expr {$width / $aspect}]
}

# Snap to the placement grid
# The width is a multiple of two sites and the height of two rows, so that
# the notch corner at half of each falls on a site and a row boundary.
set site_width 0.48
set row_height 3.78
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
if {$width / 2 < $tile_row} {
  error "Outline: half width [expr {$width / 2}] um is below the tile row of $tile_row um"
}

# Inset the core by whole sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

set l_area [expr {0.75 * $width * $height}]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach line [list \
  [format "cell area at placement   %10.0f um2" $cell_area] \
  [format "cell area with growth    %10.0f um2" [expr {$growth * $cell_area}]] \
  [format "macro area               %10.0f um2" $macro_area] \
  [format "bounding box             %8.2f x %.2f um" $width $height] \
  [format "L area                   %10.0f um2" $l_area] \
  [format "utilization over the L   %9.1f %%" [expr {100 * ($growth * $cell_area + $macro_area) / $l_area}]] \
  [format "tile row                 %8.2f um, half width %.2f um" $tile_row [expr {$width / 2}]] \
  "die area                 $::env(DIE_AREA)" \
  "core area                $::env(CORE_AREA)"] {
  puts "Outline: $line"
  puts $report $line
}
close $report
