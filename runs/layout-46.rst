Runs layout-46 and layout-46b: the north-west tiles at the top edge
===================================================================

Layout-45's detailed route did not converge in the hub's crowded squares
(``runs/layout-45.rst``). The hub's cells had filled 40% of the hub at global
placement (0.90 mm2 in 2.27 mm2) and 59% after the tree and repairs
(1.34 mm2), over 80% in the 50 um squares below the north-west mouths and at
the south mouths, while the 1.08 mm2 above the north-west tiles held only
blocked rows. These two runs move the north-west tiles to the core's top
edge, so that the 673 um of the arm below them join the hub, and place at a
lower density. Both are clean builds of commit 4a5ca81 with the changes of
``flow/tile_geometry.tcl``, ``flow/macros.tcl`` and
``scripts/check_floorplan.tcl`` that commit d456c6b holds, on 7 threads
each, side by side; layout-46 places at a density of 0.46 and layout-46b at
0.40 (``PLACE_DENSITY`` on make's command line). RTL of commit c05b18f.

Results
-------

======================================  ============  ============  ============
Figure                                  layout-45     layout-46     layout-46b
======================================  ============  ============  ============
placement density                       0.52          0.46          0.40
placed WNS before repair                -5.038 ns     -2.861 ns     -4.565 ns
placed WNS after repair                 -0.170 ns     -1.559 ns     -1.347 ns
tree WNS / hold after repair            -0.902 /      -1.549 /      -1.306 /
                                        -0.255 ns     +0.043 ns     +0.037 ns
first global route: setup, hold         -1.076,       -1.594,       -2.651,
                                        -0.723 ns     -2.190 ns     -1.274 ns
first global route: overflow, wire      0, 15.47 m    58, 14.83 m   stopped
end of the global route stage           -0.125 /      -2.265 /      stopped
(setup / hold)                          -0.030 ns     +0.011 ns
hold delay cells in the stage           2,064         1,847         --
cell area after the stage               2,101,875     2,101,995     --
detailed route pass 0                   124,549       97,900        --
                                        (27.5 min,    (38.4 min,
                                        13 threads)   6 threads)
======================================  ============  ============  ============

::

  Placement repair: WNS before -2.861 ns, TNS -548.7 ns
  Placement repair: WNS after -1.559 ns, TNS -6.5 ns
  Global route: setup WNS -1.594 ns, TNS -70.2 ns, hold WNS -2.190 ns before repair
  Hold mend: 1847 delay cells, hold WNS -0.972 ns
  Global route: setup WNS -2.265 ns, TNS -94.2 ns, hold WNS 0.011 ns after repair
  Route steps: pass 0, 97900 violations, 2303 s

At global placement the hub's 50 um squares held 40% to 50% at 0.46 and
30% to 40% at 0.40, with the south-west corner left empty at 0.46. At 0.40
the placed design timed worse, its placement repair stalled for 35 minutes
at -1.07 ns on ``u_fill.shift_value_q[102]``, and its global route stage
started at -2.651 ns (TNS -362.1 ns); its router then stopped in the setup
repair (GRT-0228) and the run was stopped. The flow places at 0.46 since
commit d456c6b.

Layout-46's timing after placement and after the tree is a repair fault,
not the floorplan's: its worst path after the tree runs from
``u_sched.row_reads_q[2]`` through a string of 40 ``sg13g2_buf_2``
rebuffers (4.6 ns) to ``u_sched.row_reads_q[9]``.

The SRAM clocks
---------------

Layout-46's first global route missed hold by 2.19 ns. A repeat of that
route on its tree database (20 congestion iterations, 3 threads) puts the
worst misses at the SRAM address and data inputs of tiles 4 and 7:

::

     5    0.325    1.900    3.732 ^ clkbuf_leaf_34_clk/X (sg13g2_buf_16)
                   0.202    3.935 ^ g_tile[7].u_tile.u_sram_set0.u_macro/B_CLK
  HOLD  -2.022 g_tile[7].u_tile.fill_addr_q[1]$_DFF_PN0_/Q  g_tile[7].u_tile.u_sram_set0.u_macro/B_ADDR[1]

The tree builder groups sinks by distance, and the leaf
``clknet_leaf_34_clk``, whose buffer stands in the lower south channel,
took the clock pins of tile 6's two macros and of tile 7's lower macro,
which faces the upper channel. No vertical layer crosses a south macro, so
the wire runs round by the bands' west end. ``clknet_4_14_0_clk`` likewise
took tile 4's pins from a buffer in the upper channel. The stage's hold
mend then put 1,847 delay cells in front of the SRAM inputs, and its hold
repair took setup to -2.265 ns. Since commit d456c6b each tile's four SRAM
clock pins hang on one buffer of their own in the tile's channel, driven
from a net whose buffer stands in the hub or in that channel
(``flow/repair_steps.tcl``, R8-2).

The pins
--------

The pin placer packs each port word at the track pitch into the part of
its range nearest its cells. On layout-46 the row port's 256 read pins
stood between y = 981 and 1,317 um and its 256 write-back pins between
835 and 1,139 um of the west edge, and the column port's read word in
245 um of the south edge. The input and output cells at the pins filled
70% to 90% of the 50 um squares along the west edge. Since commit d456c6b
pins stand at least five tracks apart (``PLACE_PINS_ARGS``), and the row
write-back word has its own range above the handshake pins, below the
north-west tiles (R8-3).

Where layout-46's first pass left its violations
-------------------------------------------------

The router's own check of the saved first pass (``drt::check_drc_cmd``,
windows of 500 um, lower left corner given; each report holds at most
10,000 markers of a kind, so the sums are lower bounds) against
layout-45's second pass:

=========  ===============  ===============  ===============  ===============
y \\ x      0                500              1000             1500
=========  ===============  ===============  ===============  ===============
2500       0 / 1,047        0 / 1,319        0 / 5,139        0 / 422
2000       19 / 4,061       15 / 4,741       58 / 12,297      14 / 591
1500       5,045 / 308      4,322 / 1,778    4,953 / 3,768    79 / 1,256
1000       20,040 / 1,340   1,472 / 1,968    1,534 / 3,093    554 / 5,187
500        409 / 1,415      213 / 1,559      223 / 3,817      15,343 / 2,759
0          24 / 272         20 / 617         596 / 3,379      1,410 / 3,835
=========  ===============  ===============  ===============  ===============

Each cell gives layout-45 (after pass 1) / layout-46 (after pass 0); the
counts of layout-45's first pass by place were not taken, so the two
columns differ by a pass as well. The hub's north-west corner and the
south mouths are no longer the worst: the markers are spread over the hub,
and the north-west channels hold the most, 29,600 of them (layout-45 after
pass 1: 14,400), 12,297 in the square of tiles 2 and 3, in the lower 150 um
of tile 3's channel and along tile 2's. Metal2 shorts are 44,776 of the
97,900. The four north-west channels hold 50,210 to 53,617 um2 of cells
(54% to 57%), against 46,801 to 49,889 um2 in layout-45, and 71 nets join
two of them (105 in layout-45). Each channel opens only at its mouth,
where in layout-45 the tracks over the blocked rows above the channels
were open to the router as well.

A first global route of layout-46's tree with part of Metal2 held back
(Metal2 0.4, Metal3 0.3, Metal4 and Metal5 0, the hub's reserve kept; 20
congestion iterations, 2 threads) overflows by 7,572, 4,107 of it on
Metal4, with 15.55 m of wire (stage's settings: 58, 14.83 m). So the
vertical tracks bind, and the global route cannot keep Metal2 back for pin
access without overflow.

Not run: layout-46's later passes, which would repeat the every-net pass
after a restart; layout-46b after its global route stage stopped.
