Run layout-49: haul repeaters moved out of the north-west channel mouths
=======================================================================

Layout-49 is a clean build of commit a451cd3, which is layout-47's flow
with one change in ``flow/tile_fences.tcl``: before each legalization, a
buffer or inverter that repair had put in the lower 200 um of a north-west
channel, and that shares a net with a cell outside that channel, was
moved to just below the tile's macros, together with the next one up its
chain. In layout-47 the lower 190 um of tile 3's channel held cells over
89.8% of its area, among them 169 ``sg13g2_buf_8`` wire repeaters, and the
router left most of its first-pass shorts there (``runs/layout-47.rst``).
It ran beside layout-48 (the same build without the change) on 7 threads
through the tree and the global route stage.

::

  Tiles: 257 haul repeaters moved out of the channel mouths, 129 cells moved off the blocked rows, 4637 new cells joined their channel's region
  Tiles: 387 haul repeaters moved out of the channel mouths, 40 cells moved off the blocked rows, 0 new cells joined their channel's region
  Tiles: 160 haul repeaters moved out of the channel mouths, 478 cells moved off the blocked rows, 0 new cells joined their channel's region

The moved cells were ``wire`` repeaters (mostly ``sg13g2_buf_8``) and
``fanout_tree`` buffers of repair. Cell area in the north-west channels on
the tree's database (``4_cts.odb``), as a share of each part's area:

======  ==========================  ==========================
Tile    layout-48: lower 190 um /   layout-49: lower 190 um /
        above                       above
======  ==========================  ==========================
0       53.2% / 56.7%               46.0% / 57.5%
1       56.1% / 57.0%               47.9% / 57.1%
2       58.8% / 57.4%               48.0% / 57.7%
3       88.9% / 37.2%               78.2% / 36.4%
======  ==========================  ==========================

Tile 3's lower part stays full: its 64 capture registers, its window
registers and 44 wire repeaters and 41 fanout buffers whose nets stay in
the channel. The band 100 um below the north-west macros took 624 wire
repeaters against 277.

==========================================  ============  ============
Figure                                      layout-48     layout-49
==========================================  ============  ============
tree WNS before repair, hold                -1.061,       -1.063,
                                            -0.515 ns     -0.536 ns
tree WNS after repair, hold                 -0.839,       -0.841,
                                            +0.031 ns     +0.036 ns
first global route: setup (TNS), hold       -1.372 (-5.5),  -1.074 (-14.5),
                                            -0.252 ns     -0.237 ns
first global route: overflow, wire          29, 15.04 m   36, 15.07 m
==========================================  ============  ============

The global route stage's setup repair then stopped making progress. Its
log stayed at iteration 150 (-0.261 ns, TNS -2.8 ns) for 26 minutes while
the process grew to 36.5 GB, and a stack sample showed it in the parasitic
estimate of the repair loop:

::

     150* |      33 |      18 |       55 |      0 |    19 |    +0.0% |   -0.261 |       -2.8 |       -2.1 |     37 | u_sched.row_reads_q\[9\]$_DFF_PN0_/D

  #0  sta::ReduceToPi::reducePiDfs(...)
  #6  est::MakeWireParasitics::estimateParasitics(odb::dbNet*, std::vector<grt::GSegment> ...)
  #8  est::EstimateParasitics::updateParasitics()
  #9  rsz::RepairSetup::repairSetup_Legacy(...)

The run was stopped, so that layout-48's route had the memory. The stage
ran again from the same tree database on one thread: it reached the same
line at iteration 150 after 38 minutes, stayed there for 7 more while the
process grew to 21.7 GB, and was stopped. So the stop repeats and does not
depend on the thread count. Which net's estimate does not end was not
traced. Commit 67f1e15 takes the change out again, so the flow is
layout-47's and layout-48's; the route of layout-49 was not run, and
whether the move lowers the router's violations in the channels is open.
