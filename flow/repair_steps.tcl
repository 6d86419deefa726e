# Reset tree repair for the placement stage

# Upsize the buffers of the reset trees
# repair_design builds the reset nets from sg13g2_buf_1, ten levels deep,
# which misses recovery by 0.5 ns. Each buffer that drives reset pins or
# another such buffer becomes sg13g2_buf_8.
proc ::upsize_reset_trees {block} {
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set frontier {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    lappend frontier [$reset getNet]
  }
  set seen [dict create]
  set upsized 0
  while {[llength $frontier]} {
    set next {}
    foreach net [lsort -unique $frontier] {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $seen $driver]} continue
        dict set seen $driver 1
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        if {[[$driver getMaster] getName] ne "sg13g2_buf_8" && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
          $driver swapMaster $strong
          incr upsized
        }
        lappend next [[$driver findITerm A] getNet]
      }
    }
    set frontier $next
  }
  puts "Repair: $upsized reset tree buffers upsized to sg13g2_buf_8"
}
