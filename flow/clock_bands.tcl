# Clock roots of the south bands

# A clock net may not cross a south macro row: no vertical layer passes over
# the macros, so the router takes it round by the band's west end. The tree
# builder groups sinks by place alone, and in run layout-19 one of its nets
# joined the two tile channels, read 0.43 pF and clocked tile 5's registers
# 0.9 ns after their neighbours. Each band's registers and clock gates are
# therefore moved onto a root buffer of their own at the band's west end,
# and every clock net, these included, is handed to the tree builder.
source flow/pockets.tcl

proc ::build_band_clocks {block clock_name buffer_master} {
  set pockets [route_pockets $block]
  set clock [$block findNet $clock_name]
  set master [[ord::get_db] findMaster $buffer_master]
  set west [dict get $pockets west]

  # Sort the clock's loads by band
  set loads [dict create]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set band [south_band $pockets $x $y]
    if {$band < 0} continue
    dict lappend loads $band $iterm
  }

  # Put one root buffer at the west end of each band
  set nets {}
  dict for {band iterms} $loads {
    lassign [lindex [dict get $pockets bands] $band] y0 y1
    set name "clkbuf_band_${band}_$clock_name"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$west + [ord::microns_to_dbu 20.0]}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_band_${band}_$clock_name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets [$net getName]
    puts "Clock bands: band $band gets [llength $iterms] $clock_name loads on $name"
  }
  return $nets
}

# List every net that drives a clock pin
proc ::clock_pin_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Tap each band root where the main tree is early enough
# The band trees end about 0.8 ns after the main tree when their roots hang
# from its leaves (run layout-19f). Each root moves up its chain of drivers
# one step at a time, with the arrivals measured again after each step,
# because the step also adds the wire from the new tap to the band's west
# end. It stops where the band's median arrival is nearest the median of
# the other registers. Computed in one step from the arrivals before the
# move, the bands still ended 0.3 to 0.5 ns late (layout-19g, layout-28).
proc ::band_medians {} {
  set band_arrivals [dict create]
  set other {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [get_property $pin arrival_max_rise]
    set root [band_root_of $net]
    if {$root eq ""} {
      lappend other $arrival
    } else {
      dict lappend band_arrivals $root $arrival
    }
  }
  set other [lsort -real $other]
  set medians [dict create "" [lindex $other [expr {[llength $other] / 2}]]]
  dict for {root arrivals} $band_arrivals {
    set arrivals [lsort -real $arrivals]
    dict set medians $root [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  return $medians
}

proc ::balance_band_clocks {block} {
  set medians [band_medians]
  foreach root [dict keys $medians] {
    if {$root eq ""} continue
    set input [[$block findInst $root] findITerm A]
    set start_net [$input getNet]
    set start_error [expr {[dict get $medians $root] - [dict get $medians ""]}]
    set error $start_error
    set steps 0
    while {$error > 0.05 && $steps < 12} {
      # Find the driver of the root's present net
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL"} break

      # Try one step up and keep it if the band comes nearer
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set trial [band_medians]
      set trial_error [expr {[dict get $trial $root] - [dict get $trial ""]}]
      if {abs($trial_error) >= abs($error)} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set error $trial_error
      incr steps
    }

    # Remove the buffers left without loads
    set old $start_net
    if {$old ne [$input getNet]} {
      while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set left [[lindex [$old getITerms] 0] getInst]
        set above [[$left findITerm A] getNet]
        odb::dbInst_destroy $left
        odb::dbNet_destroy $old
        if {$above eq "NULL"} break
        set old $above
      }
    }
    puts [format "Clock bands: %s moved up %d steps, band median %+.3f ns against the other registers' (%+.3f ns before)" \
      $root $steps $error $start_error]
  }
}

# Return the band root buffer above a clock net, through clock gates and buffers
proc ::band_root_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clkbuf_band_* [$inst getName]]} { return [$inst getName] }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in {A CLK})} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}
