# Floorplan that breaks the targets

# Usage: DATABASE=3_place.odb BAD_DATABASE=bad.odb openroad -exit tests/cases/bad_floorplan.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Turn one macro so that its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[2\\?\].*u_sram_set1} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation $x $y
    puts "Turned [$inst getName] to R90"
  }
}

# Move a row decoder pin to the east edge
set bpin [lindex [[$block findBTerm row_rq_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 1000}] 500000 [$die xMax] 500300
puts "Moved row_rq_valid to the east edge"

# Put a cell in the notch, on the row grid that a legal placement keeps
set cell [lindex [$block getInsts] end]
set core_y [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {$core_y + ([$die yMax] * 3 / 4 - $core_y) / $row_height * $row_height}]
$cell setLocation [expr {[$die xMax] * 3 / 4}] $y
puts "Moved [$cell getName] into the notch"

# Fill every clk chain that the ECO could take near the flag flops
# A copy of the chain's flop goes in at the head of the chain. Chains with
# room further away are left as they are, so some clk chain still has room.
source flow/scan_room.tcl
lassign [scan_room::anchor $block] anchor_x anchor_y reset_root
for {set filled 0} {$filled < 20} {incr filled} {
  set room [scan_room::select $block $anchor_x $anchor_y $reset_root]
  if {![llength $room]} break
  set link [dict get $room flop]
  set port [dict get $room port]
  set copy [odb::dbInst_create $block [$link getMaster] "bad_scan_fill_$filled"]
  foreach iterm [$link getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {Q SCD} || [$iterm getNet] eq "NULL"} continue
    [$copy findITerm $pin] connect [$iterm getNet]
  }
  $copy setLocation {*}[$link getLocation]
  $copy setPlacementStatus PLACED
  set head [lindex [dict get [scan_room::chains $block] $port] 0]
  set scan_in [[$head findITerm SCD] getNet]
  [$head findITerm SCD] disconnect
  [$copy findITerm SCD] connect $scan_in
  set link_net [odb::dbNet_create $block "bad_scan_fill_${filled}_q"]
  [$copy findITerm Q] connect $link_net
  [$head findITerm SCD] connect $link_net
  puts "Filled chain $port to [expr {[dict get $room length] + 1}] flops"
}
set chains [scan_room::chains $block]
set open_chains 0
dict for {port flops} $chains {
  if {$port < [dict size $chains] - 2 && [llength $flops] < 700} { incr open_chains }
}
puts "$filled chains filled near the flag flops, $open_chains clk chains with room left elsewhere"

write_db $::env(BAD_DATABASE)
