# Fanout trees for placement repair

source flow/pockets.tcl

# Split load points into groups of at most limit
# Each cut halves the longer side of the points' box, so a row of loads in
# one column splits as well as a spread cluster.
proc ::split_points {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_points [lrange $sorted $first end] $limit]]
}

# Pick a buffer for a group from its wire and pin load
proc ::tree_buffer {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {0.18 * $span + 5.0 * [llength $points]}]
  foreach {cell limit} {sg13g2_buf_2 70 sg13g2_buf_4 140 sg13g2_buf_8 280} {
    if {$load <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# Build a buffer tree on every signal net with more loads than the limit
# repair_design splits such a net by halving the box of its loads, and stops
# where the box is under a micron wide, as it is for a row of cells seeded
# beside an SRAM's pins. Its repeaters are its weakest buffer, so the trees
# it leaves are many levels deep. Here every level groups at most limit
# loads near each other under one buffer at their centre, so a net of N
# loads gets about log(N)/log(limit) levels, and repair_design then sizes
# them against the slew and capacitance limits.
# Loads in one pocket between the macros (flow/pockets.tcl) are grouped
# among themselves first, and the pocket's last buffers then count as
# standing at its mouth. Grouped by place alone, a tree net joined loads on
# both sides of a south macro (1,740 of the overflow over the south macros
# in a trial of run layout-11).
proc ::build_fanout_trees {block limit} {
  set db [ord::get_db]
  set pockets [route_pockets $block]
  set trees 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] <= $limit + 1 || [llength [$net getBTerms]]} continue
    set driver ""
    set points {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set skip 1
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y {*}[pocket_of $pockets $x $y]]
      }
    }
    if {$skip || $driver eq "" || [llength $points] <= $limit} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    while {[llength $points] > $limit} {
      # Sort the points by pocket
      set by_pocket [dict create]
      foreach point $points {
        dict lappend by_pocket [lindex $point 3] $point
      }

      # Group each crowded pocket within itself
      # A pocket with few enough points joins the hub at its mouth.
      set groups {}
      set open {}
      dict for {pocket members} $by_pocket {
        if {$pocket eq "hub"} {
          lappend open {*}$members
        } elseif {[llength $members] > $limit} {
          foreach group [split_points $members $limit] {
            lappend groups [list $pocket $group]
          }
        } else {
          foreach point $members {
            lassign $point iterm x y pocket exit_x exit_y
            lappend open [list $iterm $exit_x $exit_y hub $exit_x $exit_y]
          }
        }
      }
      set next {}
      if {[llength $groups]} {
        set next $open
      } else {
        foreach group [split_points $open $limit] {
          lappend groups [list hub $group]
        }
      }

      # Put one buffer at the centre of each group
      foreach entry $groups {
        lassign $entry pocket group
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $group {
          incr sum_x [lindex $point 1]
          incr sum_y [lindex $point 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$pocket eq "hub"} {
          lassign [open_point $pockets $x $y] x y
        }
        incr buffers
        set name "fanout_tree_$buffers"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
          append name _
        }
        set buffer [odb::dbInst_create $block [$db findMaster [tree_buffer $group]] $name]
        $buffer setSourceType TIMING
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # Name the net apart from the cell, as a Verilog netlist needs
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $output
        foreach point $group {
          set load [lindex $point 0]
          $load disconnect
          $load connect $output
        }
        [$buffer findITerm A] connect $net
        if {$pocket eq "hub"} {
          lappend next [list [$buffer findITerm A] $x $y hub $x $y]
        } else {
          lappend next [list [$buffer findITerm A] $x $y {*}[pocket_of $pockets $x $y]]
        }
      }
      set points $next
    }
    incr trees
  }
  puts "Repair: $buffers buffers in fanout trees on $trees nets"
}

# Split every clock net with more sinks than the limit
# With clock buffers 600 um apart, the tree builder left the roots of small
# gated trees (u_hd.g_slot, u_fifo.g_entry) driving 16 or 32 clock pins, over
# the kit's fanout limit of 8 (run cts-1). Each group of at most limit sinks
# near each other gets one sg13g2_buf_8 at its centre, which delays the
# whole net's sinks alike.
proc ::split_clock_nets {block limit} {
  set db [ord::get_db]
  set buffer_master [$db findMaster sg13g2_buf_8]
  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] <= $limit + 1} continue
    foreach group [split_points $points $limit] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      incr buffers
      set name "clock_split_$buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setSourceType TIMING
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach point $group {
        set load [lindex $point 0]
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
    }
    incr split
  }
  puts "Clock tree: $buffers buffers split $split clock nets of more than [expr {$limit + 1}] sinks"
}

# Hang each tile's SRAM clock pins on one buffer in its channel
# The tree builder balances the SRAMs with the registers through chains of
# delay buffers. The SRAM data inputs need 0.95 ns of hold and allow -0.83 ns
# of setup at slow, and a read takes 5.7 ns to the tile's capture flop, so
# an SRAM is clocked earlier than the registers by the given advance. The
# tile's pins move to one new buffer in the channel, which hangs on the first
# net up the chain whose arrival is at least that far ahead of the
# registers' mean, whose driver stands in the hub or in the tile's own
# channel, and which keeps the kit's fanout limit of 8. The tree builder
# had put clock pins of two south channels on one leaf, whose wire must
# leave one channel and enter the other by the hub: on run layout-46's tree
# that leaf took 1.9 ns at the global route, and the SRAMs' hold missed by
# 2.0 ns.
proc ::advance_sram_clocks {block advance} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / $count - $advance}]
  set pockets [route_pockets $block]

  # Collect the SRAM clock pins of each tile
  set tile_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isSpecial] || ![string match *_CLK [[$iterm getMTerm] getName]]} continue
      if {[string match *BIST* [[$iterm getMTerm] getName]]} continue
      dict lappend tile_pins $bank $iterm
    }
  }

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set removed 0
  dict for {bank pins} $tile_pins {
    # Find the net to hang the tile's buffer on
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set pocket [lindex [pocket_of $pockets $pin_x $pin_y] 0]
    set net [[lindex $pins 0] getNet]
    set chosen ""
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set arrival [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
      lassign [[$driver getInst] getLocation] x y
      set near [expr {[lindex [pocket_of $pockets $x $y] 0] in [list hub $pocket]}]
      if {$arrival <= $target && $near && [llength [$net getITerms]] < 9} {
        set chosen $net
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    if {$chosen eq ""} {
      error "Clock tree: no net ahead of [format %.3f $target] ns in the hub or channel for tile $bank"
    }

    # Put the buffer beside the pins and move the pins to it
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$bank]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_$bank]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $chosen
    foreach iterm $pins {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $output

      # Remove the buffers left without loads
      while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set orphan [[lindex [$old getITerms] 0] getInst]
        set input [[$orphan findITerm A] getNet]
        odb::dbInst_destroy $orphan
        odb::dbNet_destroy $old
        incr removed
        if {$input eq "NULL"} break
        set old $input
      }
    }
  }
  puts [format "Clock tree: SRAM clock pins of %d tiles on a buffer each, %d buffers removed, target %.3f ns (registers' mean less %.2f ns)" \
    [dict size $tile_pins] $removed $target $advance]
}
