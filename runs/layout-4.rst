Run layout-4: joined supply grid, merge path and repair
========================================================

The RTL of commits 799173a and 6ba33fa with the flow of commits 9e2786e to
4089963 and the route settings of commit 10b977a, built from synthesis to
GDS with ``make gds`` on 8 threads (build folder of its own). Two side runs
were judged on the way:

* layout-4a: the RTL of 799173a and the tiles marked one gate level deep
  (the flow's two levels otherwise), to placement. Stopped there.
* layout-4b: layout-4's global placement with the buffer-chain replacement
  of layout-3 put back in the placement and tree repair, 6 threads, from
  detailed placement on.

Supply grid
-----------

In layout-3 every SRAM supply pin was cut off from the grid. The macro grid
had TopMetal1 stripes of its own, and pdngen keeps the core stripes off an
area whose macro grid has stripes, so the two grids never met::

  [WARNING PSM-0039] Unconnected instance g_tile\[7\].u_tile.u_sram_set1.u_macro/VDDARRAY! at location (3264.620um, 362.755um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

Three grids were tried on layout-3's tapcell database:

=====================================================  ===========================
Grid                                                   check_power_grid
=====================================================  ===========================
macro grid with its own TopMetal1 stripes (layout-3)   48 pins cut off, PSM-0069
the same, with a Metal5 to TopMetal1 connection        48 pins cut off, PSM-0069
core TopMetal1 stripes over the macros, macro grid     VDD and VSS in one piece
with the Metal4 to TopMetal1 via stacks only
=====================================================  ===========================

The last one is in ``flow/pdn.tcl`` (commit 9e2786e). Its 283 PDN-0110
warnings are crossings at the macros' edges that overlap a Metal4 pin by
0.03 um or a rail beside a macro. ``flow/pdn_check.tcl`` now stops the
floorplan stage on a cut-off supply, and ``make check-grid-fails`` shows it
stopping on layout-3's grid. The floorplan of layout-4 passed it::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Global routing over the macros
------------------------------

On layout-3's tree database, 5 iterations each:

==================================================  ========
Grid and capacity                                   Overflow
==================================================  ========
layout-3 grid (the flow's own global route)         3,936
joined grid                                         4,335
joined grid, Metal5 closed over every macro         27,572
==================================================  ========

Closing Metal5 over the macros (``set_global_routing_region_adjustment`` at
1.0) made it seven times worse, so the routes over the macros carry load
that the channels cannot. The 623 nets with vertical overflow over the macros
mostly join the hub to cells in a channel, for example ``net15741`` from
``wire15762`` at (1559, 1890) to ``_193674_`` at (662, 2385) in channel 1.
The channels' vertical tracks, not the macros, bind.

Repair
------

The placement and tree repair of layout-3 replaced every chain of rebuffer
cells and then sized again without buffering. Its own logs show what that
cost:

=============================  ==================  ===================
Stage (layout-3)               repair              after replacement
=============================  ==================  ===================
placement                      -1.271 ns           -2.410 ns
clock tree                     -1.551 ns           -2.293 ns
=============================  ==================  ===================

The replacement is off from commit ab27ab2. Layout-4b puts it back on
layout-4's placement to compare (below).

The stage's own repair after global routing stays off. On layout-3's tree
database it ran for 45 minutes on 4 threads, over 2,400 iterations, and
left WNS at -1.716 ns, where it had been after 900. Hold alone is now
repaired in ``flow/global_route_post.tcl``.

Merge path and active set
-------------------------

The worst paths of layout-3 after the tree were the write-back merge:

===========================================  ======  =========
Start to end (layout-3 tree database)        worst   endpoints
===========================================  ======  =========
``u_sched.grant_row_wr`` to ``a_din``        -2.325  217
``u_sched.grant_col_wr`` to ``b_din_q``      -2.132  174
``u_sched.active_set`` to ``b_addr_q``       -1.462  36
===========================================  ======  =========

The grants fanned out to every bank and lane ahead of the window's select
(1.4 ns before the first select gate), and one flop drove the active set to
all eight tiles. Commit 799173a selects by the registered head matches
alone and keeps a copy of the active set for each tile. On layout-4a the
row merge still read ``grant_col_wr`` through ``grant_same`` (-2.970 ns to
``a_din``), so commit 6ba33fa registers that AND for each bank.

One path of layout-3 crossed between the hub and tile 7 three times:
``_213860_`` at (1894, 813), ``_213861_`` in channel 7 at (3086, 76),
``_213892_`` at (1915, 809), ``_213894_`` in channel 7 at (3060, 19). The
second level of tile marking had put ``_213861_``, a gate of the merge, into
the channel. Layout-4a marked one level only:

==============================  =====================  =====================
Item (placed database)          layout-3, two levels   layout-4a, one level
==============================  =====================  =====================
tile cells                      11,795                 9,658
other cells moved out           732                    1,876
WNS / TNS                       -2.406 / -953.1 ns     -2.970 / -3,289.4 ns
==============================  =====================  =====================

The freed gates were pulled into the channels by the placer and then
evicted past the mouths, where they crowded the hub. The two levels were
put back.

Results
-------

The flow's own lines, layout-4::

  Placement repair: WNS after -1.943 ns, TNS -2749.0 ns
  Clock tree: WNS -2.110 ns, hold WNS 0.045 ns after repair
  Global route: setup WNS -3.598 ns, hold WNS -0.277 ns before hold repair
  [INFO RSZ-0032] Inserted 329 hold buffers.
  Global route: setup WNS -3.598 ns, hold WNS 0.025 ns after hold repair
  [INFO DRT-0199]   Number of violations = 3675.

Detailed routing took 69 minutes on 14 threads: 96,906, 47,528, 45,572,
9,658, 5,720, 4,525, 4,022 and 3,675 violations after passes 0 to 7.

=======================================  =====================  =====================
Item                                     layout-3 (grid)        layout-4
=======================================  =====================  =====================
WNS / TNS after placement repair         -2.406 / -953.1 ns     -1.943 / -2,749.0 ns
WNS / TNS after the tree and repair      -2.325 / -917.7 ns     -2.110 / -3,603.9 ns
standard-cell area after the tree        1,799,763 um2          1,770,212 um2
hold cells after the tree                4,476                  3,753
global-route overflow                    3,936                  10,176
router violations at the end             4,705 (4 passes)       3,675 (8 passes)
sign-off setup, slow, extracted          -4.355 ns              -5.883 ns
sign-off hold, slow / fast               -0.156 / -0.158 ns     -0.106 / -0.072 ns
SRAM supply pins cut off                 48                     0
sign-off static drop VDD / VSS           not judged             0.08% / 0.50%
router checker markers / shorts          2,941 / 1,656          3,550 / 2,996
LVS shorts                               291                    106
antenna nets                             1,030                  1,085
power (workload, extracted)              166.25 mW              167.32 mW
=======================================  =====================  =====================

Sign-off groups on layout-4's routed database (``signoff run --only
gatesim,size,structure,equiv,rtl,crossings,timing,layout,lvs``): size,
structure, equiv, rtl, crossings, gatesim (14 of 14), placement, grid,
macros, power, ir, parasitics, corners, sdc, constrained and exceptions
pass. Slack, clocks, electrical, antenna, routing and lvs fail and stand in
``signoff/pending`` with their figures. The run also failed grid, macros and
ir for the pending rows that nothing fails under any more; those rows are
removed. ``make scan-shift`` passes on the final netlist
(``runs/layout-4-scan.txt``), and the clock report is in
``runs/layout-4-clock.txt``.

Keeping the repair's buffer chains took 0.46 ns off WNS after placement and
0.22 ns after the tree, but TNS grew three- to four-fold and global-route
overflow 2.6-fold, 5,648 of it vertical over the macros (layout-3: about
1,650). Buffers inside the channels fell (5,332 against 6,003), so the extra
overflow is not in the channels' cells. The likely cause, not checked, is
that chained buffers stand on the straight line from the hub to a channel
cell and hold its route over the macros instead of through the mouth.
Layout-4b, which put the replacement back, was stopped after placement
(-2.023 / -1,095.0 ns) to give detailed routing the cores.

Whole sign-off run
------------------

``signoff run signoff/sos.toml --record -j 6`` at commit 7944fe6, on
layout-4's routed database and GDS, took 38 minutes and ended SIGNOFF OPEN:
22 groups passed, and routing, antenna, drc, lvs, slack, clocks and
electrical are open, each failing item under a row of
``signoff/pending``. The figures are in ``runs/signoff.csv``; an excerpt of
the run is in ``runs/layout-4-signoff.txt``. Commit 7944fe6 sets
``decks.extra_rules = false``, so the kit's extra DRC decks were left out, as
at a release of over 10,000 cells; on layout-3 one of them ran 4.3 hours and
another had not ended after 6.

The kit's main DRC rules found:

=======  =======  =====================================================
Rule     Markers  Cause
=======  =======  =====================================================
M5.b     2,642    each Metal5 stripe's edge lies 0.17 um from the Metal5
                  pad of the next rail's via stack to TopMetal1
NW.b1    744      under 1.8 um of p-well between an SRAM's n-well (0.225
                  um inside its edge) and the n-well of the cells in the
                  rows up to its edge, or of the abutted SRAM
M2.b     71       at router violations
M4.b     10       at router violations
M2.a     4        at router violations
M3.b     4        at router violations
=======  =======  =====================================================

The LVS short of VDD with VSS comes through signal wires. The router's own
violation list joins VDD to VSS through five signal nets shorted on Metal5
over the south SRAMs (``_118085_``, ``_025171_``, ``net26011``,
``net26297``, ``net15645``, near (2130 to 2470, 620 to 700) um). A check of
the database's supply shapes found no VDD shape or via overlapping a VSS
one on any layer. The filler that the LVS report names is only where the
merged net was first met.

What failed or was not checked
------------------------------

* The kit's extra DRC decks were not run (above).
* The flow's own drop analysis (6_report) reads 1.31% on VDD and 13.17% on
  VSS, along the Metal1 rail at the notch's lower edge
  (``runs/layout-4-ir.png``). The rail lies half inside the notch, so no via
  stack from TopMetal1 reaches it and it is fed from its west end alone.
  Sign-off's own analysis, fed at every TopMetal1 pin, reads 0.50%. Ending
  the rows one row below the notch would put the rail under the stripes;
  not done.
* LVS shorts VDD with VSS through signal wires (above); the short itself is
  the routing's, and is open while the router leaves violations.
* Setup repair after routing, antenna repair and an ECO round on the routed
  database are not done.
