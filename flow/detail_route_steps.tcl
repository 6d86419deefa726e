# Detailed route in steps, with a database to continue from

# The passes, one line each: worker size, offset, maze iterations, DRC
# cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0
# violations only, 1 every net, 2 near violations) and whether the guides
# are followed. These are the router's stock passes 0 to 64, run here one
# at a time so that a route can stop between passes and go on from its
# database in a later run, except that stock passes 1 and 2 (every net
# again, three maze rounds, on the guides) are replaced by one pass over
# every net with eight maze rounds and the marker cost, as stock pass 17.
# On layout-31's first pass (231,834 violations) stock pass 1 left 123,238;
# the replacement left 601 in the first half of its workers (6 threads,
# 42 min), and was stopped there. On layout-42's first pass (269,045) it
# left 1,139 in 2 h 1 min on 10 threads, but as a restart, which counts
# low (layout-48: 621 restarted, 54,664 in one session).
set shape 8
set marker 32
set passes [list \
  [list 7  0  3 $shape 0 $shape 0.95 1 1] \
  [list 7 -3  8 $shape $marker [expr {4 * $shape}] 0.95 1 0]]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 8 $shape $marker [expr {2 * $shape}] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4} {
  lappend passes [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0]
}
foreach offset {-5 -6} {
  lappend passes [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
}
lappend passes [list 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 1 0]
lappend passes [list 7  0 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
lappend passes [list 7 -1 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
foreach offset {-2 -3 -4} {
  lappend passes [list 7 $offset 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]
}
lappend passes [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 2 0]
lappend passes [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]
lappend passes [list 5 -2 8 $shape $marker [expr {10 * $shape}] 0.95 1 0]
foreach offset {0 -1 -2 -3} {
  lappend passes [list 7 $offset 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0]
}
lappend passes [list 7 -4 8 $shape $marker [expr {50 * $shape}] 0.95 2 0]
foreach offset {-5 -6} {
  lappend passes [list 7 $offset 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 0 0]
}
lappend passes [list 3 -1 8 $shape $marker [expr {50 * $shape}] 0.95 1 0]
foreach offset {0 -1 -2} {
  lappend passes [list 7 $offset 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 0 0]
}
lappend passes [list 7 -3 8 $shape $marker [expr {50 * $shape}] 0.95 2 0]
foreach offset {-4 -5} {
  lappend passes [list 7 $offset 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 0 0]
}
lappend passes [list 7 -6 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 0 0]
lappend passes [list 3 -2 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]
foreach offset {0 -1} {
  lappend passes [list 7 $offset 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 0 0]
}
lappend passes [list 7 -2 16 $shape $marker [expr {100 * $shape}] 0.99 2 0]
foreach offset {-3 -4 -5 -6} {
  lappend passes [list 7 $offset 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 0 0]
}
lappend passes [list 3 0 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]
lappend passes [list 7 0 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 0 0]
lappend passes [list 7 -1 32 $shape $marker [expr {100 * $shape}] 0.999 2 0]
foreach offset {-2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 0 0]
}
lappend passes [list 3 -1 8 $shape $marker [expr {100 * $shape}] 0.999 1 0]
lappend passes [list 7 0 64 $shape $marker [expr {100 * $shape}] 0.999 2 0]
foreach offset {-1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 0 0]
}
if {[llength $passes] != 64} {
  error "Route steps: [llength $passes] passes in the schedule, not 64"
}

# Start from the global route, or go on from the saved database
# A saved route counts only for the global route that it started from.
set start $::env(STEPS_START)
set saved $::env(STEPS_SAVED)
set state_file $::env(STEPS_STATE)
set start_sum [lindex [exec md5sum $start] 0]
set next_pass 0
set database $start
if {[file exists $state_file] && [file exists $saved]} {
  set state [open $state_file]
  lassign [gets $state] saved_sum saved_pass
  close $state
  if {$saved_sum eq $start_sum} {
    set database $saved
    set next_pass $saved_pass
  } else {
    puts "Route steps: the saved route belongs to another global route, so the route starts afresh"
  }
}
read_db $database
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
puts "Route steps: start from $database at pass $next_pass"

# Skip the passes when a saved route has finished them
set end_pass $::env(STEPS_END)
if {$next_pass <= $end_pass} {
  detailed_route -output_drc $::env(STEPS_REPORTS)/5_route_drc.rpt \
    -output_maze $::env(STEPS_MAZE) -verbose 1 -single_step_dr

  # Restart a saved route with one pass over every net
  # The router keeps no violation markers in the database, so its passes
  # that rip up only nets with violations find nothing after a restart.
  # Even this pass leaves faults that were read back uncounted: layout-48,
  # restarted after pass 0, counted 85 after pass 24 where its own check of
  # the save found 11,766 in one window over the north-west tiles. The
  # first pass of a step session is taken as the router's own setup pass,
  # which needs the markers too, so it is given an empty violation pass.
  if {$next_pass > 0} {
    drt::detailed_route_step_drt 7 0 8 $shape $marker [expr {2 * $shape}] 0.95 0 0
    drt::detailed_route_step_drt 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 1 0
    puts "Route steps: restart pass over every net, [drt::detailed_route_num_drvs] violations"
    # Count the restart pass as pass 1, which is the same pass
    if {$next_pass == 1} {
      set next_pass 2
    }
  }

  # Run the passes until the route is clean, the last pass is done or the
  # time is up
  # A pass is started only if the last one would still end before the
  # deadline, so that the route can be saved in time.
  set deadline [expr {[info exists ::env(STEPS_DEADLINE)] ? $::env(STEPS_DEADLINE) : 0}]
  set last_time 0
  set finished 0
  for {set pass $next_pass} {$pass <= $end_pass} {incr pass} {
    if {$deadline > 0 && [clock seconds] + $last_time > $deadline} {
      break
    }
    set begin [clock seconds]
    drt::detailed_route_step_drt {*}[lindex $passes $pass]
    set last_time [expr {[clock seconds] - $begin}]
    set violations [drt::detailed_route_num_drvs]
    puts "Route steps: pass $pass, $violations violations, $last_time s"
    if {$violations == 0} {
      set finished 1
      incr pass
      break
    }
  }
  drt::step_end

  # Save the route and stop when the time is up before the last pass
  if {!$finished && $pass <= $end_pass} {
    write_db $saved
    set state [open $state_file w]
    puts $state "$start_sum $pass"
    close $state
    puts "Route steps: stopped before pass $pass, saved in $saved"
    exit 3
  }
  puts "Route steps: passes done after pass [expr {$pass - 1}]"
} else {
  puts "Route steps: the saved route has finished its passes"
}

# Leave the antennas to the route ECO
# A detailed route after a round of diodes assigns tracks to every net
# again, as a route from the start does (layout-48: 79,427 violations after
# its first pass), so each round costs as much as this stage. The route ECO
# routes every net again anyway, so its diodes and its timing repair share
# one detailed route (flow/route_eco_drt.tcl).

# Keep the detailed route as the start of the repair stage
write_db $::env(STEPS_DRT_OUT)
check_antennas -report_file $::env(STEPS_REPORTS)/drt_antennas.log
if {![design_is_routed]} {
  error "Route steps: the design has unrouted nets"
}
write_db $::env(STEPS_OUT)
file delete -force $state_file $saved
