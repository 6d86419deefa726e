Run layout-41: the hub reserve and the north-west mouths
========================================================

Layout-41 ran the RTL and flow of layout-40 again (commit 3d2defd, which
changes documents only) on 8 threads instead of 5. It placed exactly as
layout-40, and its first global route overflowed exactly as layout-40's,
so the overflow is no chance of one run.

==============================  ==============================
Figure                          layout-41
==============================  ==============================
placed WNS, TNS                 -0.164 ns, -0.4 ns
after the tree's repair         -0.414 ns, hold -0.402 ns
first global route              overflow 1,404 (Metal4 778,
                                Metal2 313, Metal5 218,
                                Metal3 95), 17.07 m of wire
==============================  ==============================

Where the overflow lies
-----------------------

After 20 congestion iterations, 657 of the 679 congestion markers of the
stage's report lie in the 400 um west of the hub's top, x 0 to 400 um and
y 1,100 to 1,500 um, at the mouths of the north-west channels 0 and 1; 527
of them are vertical. The nets named in them are mostly the fill's (1,493
mentions), the row port's read data and logic (800) and the scheduler's
(90). 276 of the fill's staging flops (``u_fill.g_buffer[*].word_q``) and
60 of its issue registers stand in that corner, on their way from the FIFO
at the notch to the north-west banks. The global route stage keeps half of
Metal2 and Metal3 back over the hub for the detailed router's pin access,
in a box that ended 37 um below the north-west macros, so that corner had
half of its vertical Metal2 while every net into the two western channels
passes through it.

A global route of layout-41's tree with the box ended 250 um below the
north-west macros (``flow/global_route_pre.tcl``, commit 4680142), 20
iterations on 3 threads:

==========================  ====================  =====================
Figure                      box to 37 um below    box to 250 um below
==========================  ====================  =====================
overflow                    1,404                 0 (after 17 iterations)
wire                        17.07 m               15.89 m
setup on the first route    not read (layout-40:  -2.320 ns (TNS -10.0)
                            -21.409 ns)
hold on the first route     not read (layout-40:  -0.332 ns
                            -1.672 ns)
==========================  ====================  =====================

The first route's setup and hold are before the stage's repairs. A second
trial with the old box and 50 iterations was stopped at iteration 27 once
the new box had routed.

Not run
-------

The stage's repairs and the detailed route on layout-41; the new box's
effect on the detailed router's first pass in that corner.
