# L outline

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Stop on a netlist whose flops were not swapped for scan flops
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    error "Floorplan: [$inst getName] is no scan flop; run flow/scan_replace.tcl after synthesis (make synth)"
  }
}

# Locate the notch, the north-east quarter of the box
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set die_x [$die xMax]
set die_y [$die yMax]
puts "Notch: x > [ord::dbu_to_microns $notch_x] um, y > [ord::dbu_to_microns $notch_y] um"

# End a row at the notch's west edge
proc end_row_at {block row notch_x} {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set sites [expr {($notch_x - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
}

# Cut the rows back to the west arm
# Also end the south arm's top row at the notch corner. Its top rail ran
# along the notch's lower edge, half inside the notch, where no TopMetal1
# stripe reaches it. Fed from its west end alone, it dropped 13.17% on VSS
# in the flow's own analysis of run layout-4. Without the east half of that
# row, the topmost rail east of the notch corner lies one row lower, under
# the stripes.
set trimmed 0
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y + [[$row getSite] getHeight] < $notch_y} continue
  end_row_at $block $row $notch_x
  incr trimmed
}
puts "Notch: trimmed $trimmed rows"

# Block placement in the notch
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y

# Block routing in the notch on every layer
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
}

