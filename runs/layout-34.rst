Runs layout-34 to layout-40: the scheduler's readys and the fill's control at density 0.52
===========================================================================================

Layout-31 placed the hub at a target density of 0.52, with half of Metal2
and Metal3 kept back over the hub for the global route, and cut the first
detailed-route pass from 345,241 to 231,834 violations. Its global route
stage ended at -0.545 ns, with three endpoints under zero:
``u_sched.col_rq_ready`` (-0.55 ns), ``u_sched.row_rq_ready`` (-0.34 ns) and
one fill register (-0.01 ns). These runs change the RTL at those paths and
take the density and the reserve into the flow (``flow/config.mk``,
``flow/global_route_pre.tcl``). Each ran from synthesis on 8 threads and
was stopped in placement once its worst path was read.

The scheduler's readys
----------------------

Read with placement parasitics on layout-31's database, the path to
``col_rq_ready`` started at one of the sixteen copies of the registered
column accept (``g_col_read[14].col_read_copy_q``), spent 1.0 ns in its
fanout buffers, selected the flags of the two outcomes of the column
request, ran through the window rule (about 20 gates) and two ranks of
mux4 cells, and ended with 0.7 ns of wire to the port register at the
south pins (-1.146 ns). The choice of each precomputed ready also read
the port registers themselves, 1.2 mm from the scheduler.

The RTL now computes the readys from both registered flag sets and
selects by the accept after the window rule (two of the sixteen accept
copies do that too), and the scheduler reads its own copies of the four ready
registers (``rtl/sos_sched.sv``). The bench (7 of 7 runs), the depth-2
runs and ``make model-xcheck`` pass unchanged (``set_cycles`` 2,053).

Layout-34 showed that synthesis merged each port register into its copy,
which carried keep, and the flow then held the merged register at the
scheduler, 1.2 mm from its pin. Both now carry keep. In the netlist of
layout-36 the port registers and all four copies stand apart; the two row
copies are named after a wire of the pick logic
(``u_sched.g_pick[0].col_first``, ``u_sched.g_wb_pick[2].row_wb_taken``), so
the flow does not hold them at the scheduler as it holds the other copies.

The fill's control
------------------

=========  ===========================================================================  =====================================================  ============================================================
Run        change                                                                       worst before placement repair (placement RC)           cause
=========  ===========================================================================  =====================================================  ============================================================
layout-34  readys as above                                                              -8.586 ns, ``u_fill.head_q`` to ``fill_done``          one head register for 256 word selects and the issue control
layout-35  each bank's issue registers take their own copy of the queue head and phase  -6.485 ns, bank 0's copy to bank 4's copy              synthesis merged ``head_q`` into bank 0's copy
layout-36  keep on the queue registers                                                  -6.620 ns, FIFO read pointer to ``shift_value_q[71]``  beat registers 1.1 mm from the FIFO
=========  ===========================================================================  =====================================================  ============================================================

In layout-34 the single ``head_q`` register drove 271 loads. Its path to
``fill_done`` ran through four wire repeaters, the meta select and the
issue condition, and placed at -8.586 ns before repair and still -6.279 ns
after 1,500 repair iterations. In layout-35 the path started at bank 0's
head copy, which had taken the place of ``head_q``. With keep on the queue
registers (layout-36) the head no longer leads, and the worst path is the
beat itself: from the FIFO's read pointer through the entry select, the
track gather and the rotation to ``u_fill.shift_value_q[71]``, whose last
1.6 ns are ten wire repeaters. After 500 repair iterations it still read
-3.56 ns, and the run was stopped.

The FIFO's read pointer and the beat registers stood far apart in both
layout-31 and layout-36 (first global placement, ``3_3_place_gp.odb``):

==========================  ==========================  ==========================
Median place (um)           layout-31                   layout-36
==========================  ==========================  ==========================
``u_fifo.read_bin_q``       (3,046, 1,283)              (2,725, 1,279)
``u_fill.shift_value_q``    (860, 654), x 54 to 2,832   (1,665, 927), x 66 to 3,161
``u_fill.g_buffer`` words   (624, 597)                  (1,114, 688)
==========================  ==========================  ==========================

The beat registers follow their loads, the 1,024 staging flops spread
over the south half. The flow now holds them 50 um east of and 140 um
below the notch corner, where the specification places the fill,
through the second global placement, as it holds the scheduler's and the
readout's copies (``flow/hub_copies.tcl``, run layout-37).

Tree and global route
---------------------

Layout-37 to layout-39 ran on through the tree and the global route stage
(flow of commit 5b98c43 in draft, 8, 6 and 7 threads side by side). Each
row adds one change to the one above it.

=========  ================================================  ====================  ===================  ======================================  =======================  ===========================
Run        change                                            placed WNS, TNS (ns)  tree WNS, hold (ns)  first route: setup WNS, TNS; hold (ns)  after setup repair (ns)  stage end: setup; hold (ns)
=========  ================================================  ====================  ===================  ======================================  =======================  ===========================
layout-31  density 0.52, earlier RTL                         -0.948, -14.3         -1.195               -0.961, -14.2; -0.346                   -0.545, -0.9             -0.545; +0.076
layout-37  beat registers held, keep on the queue registers  -1.015, -66.9         -1.364, +0.028       -0.947, -35.8; -1.754                   -0.190, -0.2             -0.967 (TNS -12.8); +0.065
layout-38  per-bank track copies                             -1.424, -17.5         -1.349, +0.019       -1.854, -44.7; -1.393                   -0.563, -5.2             stopped in the hold repair
layout-39  limit registered a cycle ahead                    -0.777, -2.7          -0.831, +0.021       -2.988, -48.2; -0.441                   -1.124, -3.3             -1.123, TNS -3.5; +0.069
=========  ================================================  ====================  ===================  ======================================  =======================  ===========================

All three routes ended with no overflow. In layout-37 the setup repair
reached -0.190 ns (the router stopped once with GRT-0229 and every net was
routed again), but the first route's hold was -1.754 ns, with 391
endpoints under -0.2 ns, most of them SRAM inputs of the south arm's top
macros (tiles 5 and 7, set 1). Their clock comes from one buffer that
drives eight SRAM clock pins across both tiles; read with placement
parasitics, ``g_tile[5].u_tile.u_sram_set1.u_macro/B_MEN`` had +0.964 ns
of hold after the tree. The stage's hold mend put 814 delay cells at the
pins first; the hold repair then stayed at -0.431 ns on that pin for about
1,600 iterations and ended at +0.031 ns with RSZ-0064 (area +0.9%). Legalizing its 2,870 new and resized cells
moved cells by up to 98 um, and setup went from -0.190 to -0.967 ns. The
same delay cells read as 2.8 ns setup misses at those SRAM inputs with
placement parasitics, so the SRAM clock's arrival differs by that much
between the two estimates.

In layout-39 the worst path after the setup repair was the new limit
register's input (``u_fill.limit_q[3]``, -1.04 ns): it ran through the issue
decision, the next head's record select and the limit decode. Commit
07dbfd4 decodes both outcomes beside the issue (run layout-40, below).
``u_sched.col_rq_ready`` read -1.233 ns after the first round's
legalization, which moved cells by up to 167 um.

Layout-40
---------

Layout-40 (RTL of commit 07dbfd4: the fill copies shared by pairs of banks
and the limit decoded for both outcomes of the issue; 5 threads) stopped in
detailed placement with DPL-0017 on
``g_tile[5].u_tile.u_sram_set0.u_macro_12082``, a tie cell that the flow
sets at a macro pin in the corner of its channel's exclusive region, whose
edge at the macro cut a row, as in layout-30. The regions' edges are now
brought in to whole rows and sites (``flow/tile_fences.tcl``, commit
4365a5b), and the run went on from global placement with that change.

======================================  =============================================
Figure                                  layout-40
======================================  =============================================
placed WNS, TNS                         -0.164 ns, -0.4 ns
after the tree's repair                 -0.414 ns, hold -0.402 ns
first global route                      overflow 1,404 (Metal4 778, Metal2 313,
                                        Metal5 218, Metal3 95), 17.07 m of wire
first global route, setup and hold      -21.409 ns (TNS -1,217.7 ns), -1.672 ns
======================================  =============================================

Its first global route, unlike every earlier run at this density, ended
with overflow (1,404) and 14% more wire than layout-31 (14.97 m), and
setup read -21.409 ns on the global routes, which points to nets routed far
round the congested gcells. The run was stopped in the stage's design
repair; where the overflow lies, and whether the smaller tile regions
(each channel loses up to a row at each end and a site at each side) or
the new placement caused it, was not read.

Scan chains
-----------

The copies added 43 clk flops. On commit 38e7c29 the floorplan check in
CI failed: the 12,615 clk flops made 18 chains of 700 and 701 flops
against the limit of 700, with none of 699 for revision B's flop. The fill
banks now share their copies of the queue head, phase and track count by
neighbouring pairs, and the scheduler's readys take two of the sixteen
existing accept copies, which leaves 12,597 clk flops (about 700 and 699
a chain).

Not run
-------

None of the three runs went past placement, so no tree, global route or
timing with the clock tree was measured for them.
