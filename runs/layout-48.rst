Run layout-48: the first finished detailed route of the current RTL
===================================================================

Layout-48 is a clean build of commit a755dad, whose flow is that of
layout-47 (commit d456c6b with the global route stage of a0db42f) and whose
RTL is that of commit c05b18f with both mends. It ran on a new machine: the
tree on 8 threads, the global route stage on 8, and the detailed route
through make on 14 threads, first with a deadline after pass 0 and then on
from that save without one. Layout-49 ran beside it through the global
route stage (``runs/layout-49.rst``).

Every figure up to the first pass is layout-47's, to the picosecond and
the violation: the flow repeats at a fixed thread count.

::

  Clock tree: WNS -1.061 ns, hold WNS -0.515 ns before repair
  Clock tree: WNS -0.839 ns, hold WNS 0.031 ns after repair
  Global route: setup WNS -1.372 ns, TNS -5.5 ns, hold WNS -0.252 ns before repair
  Global route: setup WNS -0.097 ns, TNS -0.2 ns, hold WNS 0.003 ns after repair
  Route steps: pass 0, 89354 violations, 741 s

Detailed route
--------------

The route was saved after pass 0 and continued from the save, so pass 1
ran as the restart pass over every net. It took the count from 89,354 to
621 in 33 minutes on 14 threads, and the passes that follow rip up only
the nets near a violation:

====  ==========  ========    ====  ==========  ========
Pass  Violations  Time (s)    Pass  Violations  Time (s)
====  ==========  ========    ====  ==========  ========
0     89,354      741         13    122         115
1     621         1,993       14    120         109
2     278         318         15    119         170
3     251         149         16    199         249
4     227         109         17    140         330
5     188         130         18    125         115
6     163         166         19    113         50
7     158         119         20    79          74
8     152         185         21    66          41
9     149         261         22    63          62
10    140         166         23    62          47
11    136         210         24    85          131
12    128         132
====  ==========  ========    ====  ==========  ========

Pass 16 is the schedule's second pass over every net; it added violations
before the next passes took them back down. The 85 left after pass 24:

::

  Viol/Layer      Metal2 Metal3 Metal4 Metal5
  Metal Spacing       24      6      0      0
  Short               37     12      4      2
  Total wire length = 12877616 um.

Layout-45 on the floorplan before it kept 106,349 after the same restart
pass (``runs/layout-45.rst``); layout-42 on an older floorplan reached
1,139 after it and 284 after pass 20 (``runs/layout-42.rst``).

The count is the router's, and it does not describe the database. The
router's own check of the save after pass 24, in a session of its own
(``drt::check_drc_cmd`` on the window x = 1,000 to 1,500 um, y = 2,000 to
2,500 um, over tiles 2 and 3), finds 11,766 markers (9,922 shorts, 1,840
spacing faults), and sign-off's routing check on the trial below finds
23,041 faults. By 500 um window (lower left corner given):

=====  =====  =====  =====  =====  =====  =====  =====
y \ x  0      500    1000   1500   2000   2500   3000
=====  =====  =====  =====  =====  =====  =====  =====
2500   418    304    2,965  96     0      0      0
2000   3,649  3,030  9,240  124    0      0      0
1500   2      98     343    31     0      0      0
1000   2      47     331    318    23     85     1
500    4      44     915    185    0      12     3
0      0      16     11     344    179    212    9
=====  =====  =====  =====  =====  =====  =====  =====

These are the windows where the first pass had left the most (layout-47's
table in ``runs/layout-47.rst``). So the route continued from its
first-pass save left the north-west tiles' first-pass faults in place, and
its counts did not include them. Layout-42's route, continued the same way,
read back with 21,991 markers where its router had counted 284
(``runs/layout-42e.rst``); the non-default rule that ``runs/readback-1.rst``
blamed for its open nets is gone here, and no net is open, but the faults
stay. How the restarted router misses them was not traced. A route that
runs from pass 0 to its end in one session has not been run on this
floorplan.

Antenna rounds
--------------

The route stage then checks antennas and repairs them with diodes, with a
detailed route after each round (``flow/detail_route_steps.tcl``):

::

  [INFO ANT-0002] Found 842 net violations.
  [INFO ANT-0001] Found 901 pin violations.
  [INFO GRT-0015] Inserted 1290 diodes.
  [INFO DRT-0184] Done with 382939 vertical wires in 11 frboxes and 542551 horizontal wires in 9 frboxes.
  [INFO DRT-0199]   Number of violations = 79427.

That detailed route assigned tracks to every net's guides, as in a route
from the start, and its first pass left 79,427 violations (the step route's
own pass 0: 89,354). The stock passes that follow start with two passes
over every net, which in layout-31 took a first pass of 231,834 only to
123,238, and up to three such rounds may follow. The round was stopped
after 8 minutes, in its second pass, so the route stage did not end, and
``5_2_route.odb`` was not written.

The same repair and detailed route in a session of their own, on the save
after pass 24, behaved the same way: ``repair_antennas`` took the wires of
the 842 nets away (106,269 of 107,113 nets kept theirs), but the detailed
route again assigned tracks to every net and its first pass left 51,907
violations.

The same route in one session (layout-48c)
------------------------------------------

To see what the router counts without a save in between, layout-48's
global route database ran again through make in a clean copy, on 14
threads, with a deadline after pass 1. Pass 0 gave the same 89,354
violations in 737 s. Pass 1, the same pass over every net that the restart
ran, counted the first pass's markers where it had not yet worked, and it
stood at 68,378 at 70% and ended at 54,664 violations (2,045 s), where
the restart had counted 621. The route was saved before pass 2 and not
continued.

So the restart's low counts (621 here, 1,139 for layout-42 and 1,173 for
layout-43) left out the faults that the save held. In one session the
count after the pass over every net is of the order of layout-45's
106,349 (also one session), not of a thousand, so whether this floorplan
routes at all is open.

Sign-off of the route after pass 24 (trial)
-------------------------------------------

So that the route's figures were known before the antenna rounds work, a
copy of the results took the save after pass 24 as its detailed route and
ran through fill, the final report and GDS (``do-finish`` and ``do-gds`` of
the flow), without the antenna rounds and without the route ECO. On that
database ``signoff run signoff/sos.toml -j 8`` ran; the system stopped its
Python process for want of memory (12.4 GB, with three trials beside it)
after the timing groups, and the groups left (goals, routing, lvs, drc,
record) ran again alone with ``--only`` and their own ``--out``.

====================  ======================================================
Group                 Result
====================  ======================================================
passed                design, size, structure, bench, coverage, equiv,
                      crossings, placement, gatesim, rtl, mutants, power
                      (179 mW), grid, macros, corners, ir (0.26% on VDD),
                      constrained, exceptions, sdc
parasitics            every net extracted: the pending row (layout-42e's
                      1,157 open nets) has nothing left under it, which
                      sign-off reports as a fault until the row goes
slack                 -0.864 ns setup at slow (76 of 29,123 endpoints, TNS
                      -14.65 ns, worst ``u_sched.row_reads_q[1]`` to
                      ``u_sched.col_rq_ready``); hold -0.049 ns at fast
                      (8 endpoints) and -0.019 ns at typ (2), all at
                      ``u_col_port.g_entry[0].data_q[246]``'s scan input
electrical            35 slew pins at slow (worst 1.005 ns at tile 3's
                      ``A_DIN[26]``, limit 0.595 ns), 3 capacitance pins
                      (worst 353.9 fF at tile 3's ``a_capture_q[1][29]``)
clocks                port skew 0.633 ns (150 of 2,483 port registers,
                      limit 0.5 ns); clock slew 341 ps at typ on 6 pins of
                      tile 3's capture registers (limit 150 ps)
antenna               842 nets (no antenna round ran)
routing               23,041 rule faults: 12,126 Metal2,
                      2,668 Metal3, 1,465 Metal4 and 539 Metal5 shorts,
                      4,977 Metal2 spacing faults and 1,257 on Metal3 to
                      Metal5, 7 cut faults, 2 off-grid
lvs                   891 shorts; the other items, opens among them,
                      pass
drc                   M2.b 4,252, M3.b 591, M4.b 438, M5.b 130, M5.e 44,
                      M2.a 4, Metal2 off-grid 4, V1.a 2, V1.b 1
record                wire length 1.2878e7 um against layout-6's 1.1809e7
goals                 not judged: the second run, with ``--only``, had
                      none of the figures that goals compares
====================  ======================================================

Antenna repair, five trials
---------------------------

Each ran on a copy or in a session of its own, beside the sign-off trial,
and was stopped.

==========================================  ===================================
Trial                                       Result
==========================================  ===================================
route stage's own round (stock detailed     first pass 79,427; stopped in the
route after ``repair_antennas``)            second pass (above)
the same in a session of its own, on the    first pass 51,907; stopped in the
save after pass 24 (6 threads)              second pass
``repair_antennas``, then a step session:   the pass over nets without wires
setup pass, one pass over the nets without  left 33,440 in 3.6 minutes, the
wires (rip-up mode 3), then violation       first violation pass 15,021 after
passes (6 threads)                          24 more minutes; stopped
``repair_antennas``, then a step session:   the every-net pass stood at 159
setup pass and the pass over every net      violations at 50% after 17
(12 threads)                                minutes; stopped
``repair_antennas -iterations 5             1,021 antenna nets on the global
-ratio_margin 30`` after a global route of  routes, 799 diodes in the first
the stage's database (2 threads)            round; its incremental global
                                            route had not ended after 40
                                            minutes; stopped
==========================================  ===================================

No trial ended a round in the time it had. The step session with a pass
over every net is the only one whose count stayed low, and such a pass took
33 minutes on 14 threads in the restart above. Repair at the global route
is as slow as in layouts 5 and 6. How the antennas are to be closed is
open. All five started from the save after pass 24, whose faults the
router does not count (above).

Rev B ECO on the trial database
-------------------------------

``make eco`` ran on the trial's ``6_final.odb``. Its edit step chose the
chain and leaf as the floorplan check had named them:

::

  ECO: 49 registers and 136 gates in the patch
  ECO: u_fill.early_stall$_DFF_PN0_ joins clk leaf clknet_leaf_386_clk_regs (7 sinks, 19.8 um from its logic)
  ECO: u_fill.early_stall$_DFF_PN0_ joins the chain from scan_in[7] after u_sched.g_view\[1\].g_rule\[0\].row_keep_here\[1\]$_DFF_PN0_, 18.6 um from the flag flops, 700 flops
  ECO: 207 nets touched, 58 wires removed
  ECO: 149 cells added, 0 logic cells and 476 fillers removed, none moved

So the flop went into chain 7 (699 flops before, 700 after) and a leaf of
7 sinks (8 after), with 149 cells added, within the limit of 150. The
ECO's own detailed route (``flow/eco_route.tcl``, stock detailed route)
then assigned tracks to every net again, and its first pass stood at
35,549 violations at 80% after 40 minutes on 2 threads; it was stopped. The
rev B sign-off, scan shift and views did not run.

Not run
-------

The antenna rounds to their end, the route ECO, rev B's detailed route and
sign-off, the scan shift of either netlist and the hand-off views.
