# Scan chains by placement

set block [ord::get_db_block]
source flow/scan_room.tcl

# Chains of each clock domain, by scan port index
# The port width comes from the netlist. The last two ports shift chan_clk
# and the rest clk, as the constraints clock them.
for {set ports 0} {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {incr ports} {}
if {$ports < 3} {
  error "Scan: the netlist has $ports scan inputs, fewer than three"
}
set domains [list clk [list 0 [expr {$ports - 3}]] chan_clk [list [expr {$ports - 2}] [expr {$ports - 1}]]]
set max_length 700
puts "Scan: $ports chains, clk on 0 to [expr {$ports - 3}], chan_clk on [expr {$ports - 2}] and [expr {$ports - 1}]"

# Position along a Hilbert curve over the die, in 1024 x 1024 cells
proc hilbert_index {x y} {
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Cell that drives a net, looking through buffers and inverters, or NULL
proc source_cell {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set die [$block getDieArea]
set scale [expr {1024.0 / max([$die dx], [$die dy])}]

# Collect each domain's scan flops
set domain_of [dict create]
dict for {clock range} $domains {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain_of $inst]} {
      error "Scan: [$inst getName] is clocked by two domains"
    }
    dict set domain_of $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    error "Scan: [$inst getName] has no clock"
  }
}
if {![dict size $domain_of]} {
  error "Scan: no scan flops, so synthesis ran without flow/scan_replace.tcl (use the project Makefile)"
}

# Mark the synchronizers' first stages
# A first stage samples a register of the other domain, or a constant one in
# a reset synchronizer, and the wrappers name it stage1_q. A chain must not
# end on one, or its output would reach a port unsynchronized.
set first_stage [dict create]
dict for {inst clock} $domain_of {
  set driver [source_cell [[$inst findITerm D] getNet]]
  if {[string match *sync*.stage1_q* [$inst getName]]} {
    dict set first_stage $inst 1
  } elseif {$driver eq "NULL"} {
    continue
  } elseif {[[$driver getMaster] getName] eq "sg13g2_tiehi"} {
    dict set first_stage $inst 1
  } elseif {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $clock} {
    dict set first_stage $inst 1
  }
}
puts "Scan: [dict size $first_stage] synchronizer first stages"

# Share a number of flops evenly over a number of chains
proc spread {total count} {
  set sizes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
  }
  return $sizes
}

# Cut the clk flops so that the rev B flop finds room
# Equal cuts leave the chains at most one flop apart, and only the shorter
# ones have room for the ECO's flop. The chain that holds the reset flop
# nearest the scheduler's flag flops, on their reset tree, is made one of the
# shorter ones.
proc room_sizes {block ordered count} {
  set total [llength $ordered]
  set base [expr {$total / $count}]
  set long [expr {$total % $count}]
  if {!$long} { return [spread $total $count] }

  # Find the flop nearest the flag flops
  lassign [scan_room::anchor $block] anchor_x anchor_y reset_root
  set target -1
  set target_distance inf
  set position 0
  foreach inst $ordered {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $target_distance && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] \
      && [scan_room::driver_root [[$inst findITerm RESET_B] getNet]] eq $reset_root} {
      set target $position
      set target_distance $distance
    }
    incr position
  }
  if {$target < 0} {
    puts "Scan: WARNING no clk flop shares the flag flops' reset"
    return [spread $total $count]
  }
  return [short_chain_at $total $count $target]
}

# Cut so that the chain at one position is one of the shorter ones
proc short_chain_at {total count target} {
  set base [expr {$total / $count}]
  set long [expr {$total % $count}]

  # Take the nearest position in curve order that a shorter chain can hold
  # With a single shorter chain some positions fall between two longer ones.
  for {set shift 0} {$shift < $base} {incr shift} {
    foreach position [list [expr {$target - $shift}] [expr {$target + $shift}]] {
      if {$position < 0 || $position >= $total} continue
      for {set chain 0} {$chain < $count} {incr chain} {
        for {set before [expr {min($chain, $long)}]} {$before >= 0} {incr before -1} {
          set start [expr {$chain * $base + $before}]
          if {$long - $before > $count - 1 - $chain || $position < $start || $position >= $start + $base} continue
          set extra [concat [spread $before $chain] 0 [spread [expr {$long - $before}] [expr {$count - 1 - $chain}]]]
          puts "Scan: chain $chain holds the clk flop nearest the flag flops, with room for one more"
          return [lmap add $extra {expr {$base + $add}}]
        }
      }
    }
  }
  error "Scan: no cut of $total flops gives a chain at the flag flops room"
}

# Stitch each domain's flops in curve order, cut into equal chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {clock range} $domains {
  lassign $range first last
  set keyed {}
  dict for {inst inst_clock} $domain_of {
    if {$inst_clock ne $clock} continue
    lassign [$inst getLocation] x y
    lappend keyed [list [hilbert_index [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $inst]
  }
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set count [expr {$last - $first + 1}]
  set total [llength $ordered]
  # Stitch an over-long domain anyway, so that placement goes on; the
  # floorplan check then reports the chains that break the limit.
  if {$total > $count * $max_length} {
    puts "Scan: WARNING $total flops on $clock need more than $count chains of $max_length"
  }
  set sizes [spread $total $count]
  if {$clock eq "clk"} {
    set sizes [room_sizes $block $ordered $count]
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set flops [lrange $ordered $start [expr {$start + [lindex $sizes $chain] - 1}]]
    incr start [lindex $sizes $chain]

    # Move a first stage away from the chain's end
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index >= 0 && [dict exists $first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
      error "Scan: chain $port holds only synchronizer first stages"
    }
    if {$index != $end} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    # Join scan_in, the flops and scan_out
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output connect $previous
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
    set line "chain $port $clock [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    puts "Scan: $line"
    puts $report $line
  }
}
close $report
