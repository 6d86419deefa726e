Run layout-47: the new floorplan with SRAM clock buffers and spread pins
=======================================================================

Layout-47 is a clean build of commit d456c6b (RTL of commit c05b18f): the
north-west tiles at the core's top edge, global placement at a density of
0.46, each tile's SRAM clock pins on one buffer in its channel, and pins at
least five tracks apart with the row write-back word above the handshake
pins (``runs/layout-46.rst``). It ran through the tree on 8 threads; its
first global route stage was stopped at the chain removal described below,
and the stage ran again from the tree's database with the fix of commit
a0db42f, on 12 threads (36 min). The detailed route ran through make on 14
threads with a deadline after pass 0.

==========================================  ============  ============  ============
Figure                                      layout-45     layout-46     layout-47
==========================================  ============  ============  ============
placed WNS before / after repair            -5.038 /      -2.861 /      -2.808 /
                                            -0.170 ns     -1.559 ns     -0.825 ns
tree WNS before repair, hold                -2.219,       -1.796,       -1.061,
                                            -0.978 ns     -0.604 ns     -0.515 ns
tree WNS after repair, hold                 -0.902,       -1.549,       -0.839,
                                            -0.255 ns     +0.043 ns     +0.031 ns
first global route: setup, hold             -1.076,       -1.594,       -1.372,
                                            -0.723 ns     -2.190 ns     -0.252 ns
first global route: overflow, wire          0, 15.47 m    58, 14.83 m   29, 15.04 m
after the setup repair                      -0.125 ns     -0.745 ns     -0.097 ns
                                            (TNS -0.2)    (TNS -63.0)   (TNS -0.2)
hold delay cells in the stage               2,064         1,847         411
end of the stage, setup / hold              -0.125 /      -2.265 /      -0.097 /
                                            -0.030 ns     +0.011 ns     +0.003 ns
cell area after the stage (um2)             2,101,875     2,101,995     2,097,002
utilization over the L                      52.6%         52.6%         52.5%
detailed route pass 0                       124,549       97,900        89,354
==========================================  ============  ============  ============

::

  Clock tree: SRAM clock pins of 8 tiles on a buffer each, 1 buffers removed, target 2.314 ns (registers' mean less 0.50 ns)
  Clock tree: WNS -0.839 ns, hold WNS 0.031 ns after repair
  Global route: setup WNS -1.372 ns, TNS -5.5 ns, hold WNS -0.252 ns before repair
  Global route: setup WNS -0.097 ns, TNS -0.2 ns, hold WNS -0.252 ns after setup repair
  Hold mend: 411 delay cells, hold WNS -0.033 ns
  Global route: setup WNS -0.097 ns, TNS -0.2 ns, hold WNS 0.003 ns after repair
  Route steps: pass 0, 89354 violations, 1153 s
  Route steps: stopped before pass 1, saved in build/flow/results/ihp-sg13g2/sos/base/5_2_route_steps.odb

With the SRAM clocks on their own buffers, the first global route misses
hold by 0.252 ns instead of 2.190 ns, and the stage needs 411 delay cells
instead of 1,847 (layout-46) or 2,064 (layout-45). Seven endpoints had too
little setup slack for a delay cell, and the stage's hold repair took them
to +0.003 ns. The stage's first route has 29 overflows (the incremental
routes after the repairs report none). The figures are the stage's own
estimates on global-route parasitics at the sign-off corners' capacitance.

The floorplan check on the stage's database (``make check-floorplan``)
passes every target but utilization, 52.5% over the L: the north-west
tiles at the top edge, the pins on their edges, the chains (the rev B flop
follows ``u_sched.g_view[1].g_rule[0].row_keep_here[1]`` into chain 7,
699 flops), every constraint matched and every endpoint constrained.

The pins now spread over their ranges: the row port's read word over 536 um
of the west edge (y = 781 to 1,316 um) and its write-back word over 536 um
above the handshake pins (1,379 to 1,915 um), the column port's words over
953 um and 751 um of the south edge.

``runs/layout-47-density.png`` shows the standard-cell area in 20 um
squares, bright at 80% and more (``scripts/congestion_map.py``, given a
cell list of the stage's database in the form that ``make route-trial``
writes and an empty overflow report, since no trial route ran): the hub fills the south-west quadrant
and the lower half of the north-west one, with the corners at the west
edge's ends left empty.

The chain removal in the global route stage
-------------------------------------------

In the first try of the stage, the setup repair reached -0.051 ns; taking
out the five chains of four or more rebuffers that it had strung then left
-20.2 ns:

::

  Buffer chains: 5 chains of 4 or more, 78 buffers
  [INFO RSZ-0026] Removed 98 buffers.
         0* | ... |  -20.201 |     -251.9 |      -98.2 |     24 | u_sched.col_rq_ready_copy$_DFF_PN0_/D
  Global route: setup WNS -20.004 ns, TNS -95.9 ns, hold WNS -0.252 ns after setup repair

The second timing repair did not mend it (-20.036 ns after 78 iterations),
and the run was stopped in its hold mend. Why the removal, which names 78
buffers, removed 98 was not traced. Since commit a0db42f the stage takes
the chains out only while the repair leaves more than 0.1 ns, and repairs
the wires with ``repair_design`` before the second timing repair; in the
stage that stays, the repair left -0.097 ns and no chain was taken out.

Detailed route, pass 0
----------------------

The first pass left 89,354 violations in 19.2 minutes on 14 threads
(layout-45: 124,549 in 27.5 minutes on 13; layout-46: 97,900), 39,160 of
them Metal2 shorts and 13,859 Metal2 spacing faults:

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0  13859      0   1205      0    940      0    990
  Short                0     21  39160    163   7261     56   2782     81   5899

The router's own check of the save in 500 um windows (lower left corner
given; at most 10,000 markers of a kind a report, so lower bounds), with
layout-46's first pass beside it (layout-47 / layout-46):

=========  ===============  ===============  ===============  ===============
y \ x      0                500              1000             1500
=========  ===============  ===============  ===============  ===============
2500       927 / 1,047      950 / 1,319      5,498 / 5,139    370 / 422
2000       4,228 / 4,061    4,385 / 4,741    12,028 / 12,297  535 / 591
1500       328 / 308        1,660 / 1,778    3,201 / 3,768    887 / 1,256
1000       1,199 / 1,340    2,496 / 1,968    2,503 / 3,093    5,124 / 5,187
500        1,297 / 1,415    1,940 / 1,559    3,749 / 3,817    2,424 / 2,759
0          106 / 272        629 / 617        1,746 / 3,379    3,379 / 3,835
=========  ===============  ===============  ===============  ===============

The south arm's windows from x = 2,000 um hold 1,401 to 1,832 each in the
rows at y = 0 and 1,000 um, and the rest 1,015 or fewer. The hub is as layout-46's
or a little better; the north-west channels are unchanged and hold the
most. In the square of tiles 2 and 3, 4,300 markers lie in tile 3's channel
between y = 2,100 and 2,250 um, above its mouth, and the rest along tile
2's channel, most of them Metal2 shorts between unnamed logic nets,
fanout-tree nets and the tile's own registers (``col_change_q``,
``col_wdata_q``, the capture registers). On the stage's database the lower 190 um of
tile 3's channel (y = 2,060 to 2,250 um) holds cells over 89.8% of its area
against 38.8% above, among them 169 ``sg13g2_buf_8`` wire repeaters of the
hauls and 27 clock leaf buffers: the repeaters that repair put near the
mouth joined the channel's region and were legalized inside it. Whether
the later passes converge was not run: the save (next pass 1, with the state file) waits in the
build folder, and a continued route starts with the pass over every net.

Not run: the detailed route's later passes, the antenna rounds, the route
ECO, fill, the final report, sign-off, rev B's ECO and the views.
