# Hub copies, tile regions and tie sharing after global placement

set block [ord::get_db_block]

# Release the hub copies and port buffers for legalization
source flow/hub_copies.tcl
release_hub_copies $block
source flow/port_buffers.tcl
release_port_buffers $block

# Release the tile cells into their channels' regions
source flow/tile_fences.tcl
release_tiles $block

# Collect the ties on reset pins, by 40 um square
# The floorplan gives every flop without a reset its own tie cell on
# RESET_B. Placed, a tie can serve the pins of up to eight such flops in one
# square, the kit's fanout limit. Ties on other pins, the SRAM inputs among
# them, keep their own cell.
set square [ord::microns_to_dbu 40.0]
set squares [dict create]
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  incr ties
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { set load $iterm }
  }
  if {[[$load getMTerm] getName] ne "RESET_B" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} continue
  lassign [[$load getInst] getLocation] x y
  dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" [list $inst $load]
}

# Join each square's pins in groups of eight on one tie
set removed 0
dict for {key pairs} $squares {
  for {set first 0} {$first < [llength $pairs]} {incr first 8} {
    set group [lrange $pairs $first [expr {$first + 7}]]
    lassign [lindex $group 0] kept
    set shared [[$kept findITerm L_HI] getNet]
    set sum_x 0
    set sum_y 0
    foreach pair $group {
      lassign $pair inst load
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $kept} continue
      set net [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $kept setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
}
puts "Global placement: [expr {$ties - $removed}] of $ties high ties left after sharing reset ties"

# Put each SRAM tie at its pin
# Global placement can leave these ties across a macro or in the halo at the
# end of an arm, more rows and sites from a free site than detailed placement
# searches. From the pin they are legalized into the tile's own channel.
set pinned 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      set box [$load getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pinned
      break
    }
  }
}
puts "Global placement: $pinned SRAM ties moved to their pins"

# Connect the supply pins of the buffers that placement added
global_connect
