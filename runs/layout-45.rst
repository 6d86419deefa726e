Run layout-45: the new layout without non-default rules
=======================================================

Layout-45 is the first layout of the flow of commit 1920211, in which no
net keeps a non-default rule (``runs/readback-1.rst``), built from a clean
checkout through synthesis, floorplan, placement, the tree and the global
route stage on 8 threads (55 min to the tree, 46 min for the global route
stage), and routed in detail by ``make`` on 13 threads with a deadline.
RTL of commit c05b18f, as layout-43. The tree stage joined the clock pins
of the six clock-gate copies that the tree builder left open.

=======================================  ======================  ======================
Figure                                   layout-43 (rule)        layout-45 (no rule)
=======================================  ======================  ======================
after the tree's repair (setup, hold)    -0.902, -0.255 ns       -0.902, -0.255 ns
first route before repair                -1.154 ns, TNS -17.7    -1.076 ns, TNS -16.9
hold before repair                       not read                -0.723 ns
after the setup repair                   -0.047 ns, TNS -0.1     -0.125 ns, TNS -0.2
hold delay cells in the stage            349                     2,064
end of the stage, hold                   +0.050 ns               -0.030 ns
global route overflow, wire              0, 15.45 m              0, 15.47 m
cell area (without macros)               2,068,258 um2           2,101,875 um2
detailed route pass 0                    273,393 (1 h 46 min,    124,549 (27.5 min,
                                         5 threads)              13 threads)
=======================================  ======================  ======================

::

  Clock tree: WNS -0.902 ns, hold WNS -0.255 ns after repair
  Global route: setup WNS -0.125 ns, TNS -0.2 ns, hold WNS -0.723 ns after setup repair
  Hold mend: 2064 delay cells, hold WNS -0.141 ns
  Global route: setup WNS -0.125 ns, TNS -0.2 ns, hold WNS -0.030 ns after repair
  Route steps: pass 0, 124549 violations, 1651 s

Without the rule the clock wires are estimated narrower and slower, so the
stage's hold repair needs six times the delay cells and leaves 19
endpoints, most of them tile registers of tiles 5 and 7, with too little
setup slack for a delay cell. The first detailed-route pass leaves less
than half the violations of layout-43's, since the clock wires no longer
need twice the width and spacing at every clock pin.

The floorplan check (``make check-floorplan`` on ``5_1_grt.odb``) passes
every target but utilization: 52.6% over the L against the band of 40% to
50% (39.5% over the bounding box). Every endpoint is constrained, and the
rev B flop has chain 7 (699 flops) within 100 um of the flag flops.

Detailed route
--------------

The route ran passes 0 and 1 through ``make`` on 13 threads and saved its
database before pass 2, since pass 2 would have ended after the deadline:

::

  Route steps: pass 0, 124549 violations, 1651 s
  Route steps: pass 1, 106349 violations, 5897 s
  Route steps: stopped before pass 2, saved in build/flow/results/ihp-sg13g2/sos/base/5_2_route_steps.odb

Pass 1 is the pass over every net with eight maze rounds. On layout-43's
read-back save the same pass had counted 1,173 violations, but that router
held the clock wires at the layer's width while the database had them at
twice that (``runs/readback-1.rst``), so the two counts are not the same
measure. Here the pass removed only 15% of the first pass's violations.

The saved route reads back unchanged: read into the router, given the
empty setup pass and written again, all 107,141 nets compare equal to the
save (the comparison of ``runs/readback-1.rst``).

Where the violations are
------------------------

The router's own check (``drt::check_drc_cmd``) on the save, in windows of
500 um, counts the markers below (lower left corner of each window; each
report holds at most 10,000 markers of a kind, so 20,040 and 15,343 are
lower bounds). Nearly all are shorts and spacing faults between signal
nets on Metal2 to Metal5.

=========  =======  =======  =======  =======  =======  =======  =======
y \\ x     0        500      1000     1500     2000     2500     3000
=========  =======  =======  =======  =======  =======  =======  =======
2000       19       15       58       14       0        0        0
1500       5,045    4,322    4,953    79       0        0        0
1000       20,040   1,472    1,534    554      49       484      141
500        409      213      223      15,343   20       11       69
0          24       20       596      1,410    1,332    534      219
=========  =======  =======  =======  =======  =======  =======  =======

The cell area in 250 um squares (percent of the square, macros, taps and
fill left out) is 55 to 70% over most of the hub, and 0 above y = 2,250 um
in the north-west arm, whose top 500 um hold no cells. The worst windows
are the hub's north-west corner below the north-west arm's mouths and the
hub's east side at the south arm's west mouths, where the global route had
no overflow. So the global router's capacity there is higher than the
detailed router can use, and the hub is denser than the average over the
L (52.6%) says.

Not run: passes 2 to 24, the antenna rounds, the route ECO, fill, the
final report, sign-off, rev B's ECO and the views.

``runs/layout-45-route.png`` is the saved route after pass 1 (flow of
commit 1920211).

Global route capacity trial
---------------------------

To see whether the global router can be held to what the detailed router
uses, the first global route of layout-45's tree database was repeated
alone (4 threads, 20 congestion iterations) with the stage's layer
settings and with less capacity:

=====================================================  ==========  ==========
Layer adjustments                                       overflow    wire
=====================================================  ==========  ==========
stage's own (Metal2 0, Metal3 0.3, Metal4-5 0, hub      0           15.46 m
0.5 on Metal2-3)
Metal2 0.3, Metal3 0.45, Metal4-5 0.15, hub as above    36,777      18.46 m
=====================================================  ==========  ==========

A third try, with region adjustments of 0.5 on Metal2 to Metal5 over the
three worst windows, reported a resource total 19 times the others' and
was discarded. So the die has no spare routing capacity at the global
level: with 15% to 45% of the tracks held back the global route overflows
by 36,777 (Metal4 17,327), and without them the detailed route cannot
resolve the hub's crowding. Lowering the hub's cell density, which the
north-west arm's empty top would allow, was not tried.
