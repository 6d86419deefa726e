Run layout-43: the sign-off corners in every stage, through the global route stage
==================================================================================

Layout-43 starts from layout-42's synthesis and floorplan (RTL of commit
c05b18f) and runs placement, the tree and the global route stage with the
flow of commit a452a98: every stage scales the layer capacitance by 1.12
at slow and 0.88 at fast, as sign-off's corners do, no repair clones
gates, and fanout-tree nets are named apart from their buffers
(``runs/layout-42s.rst``). Placement and the tree ran on 4 threads
(37 min), the global route stage on 5 (21 min), beside layout-42's
detailed route.

=======================================  ======================  ======================
Figure                                   layout-42 (nominal RC)  layout-43 (x1.12 slow)
=======================================  ======================  ======================
placed WNS before, after repair          -4.826, +0.080 ns       -5.038, -0.170 ns
after the tree's repair (setup, hold)    -0.451, +0.030 ns       -0.902, -0.255 ns
first global route, overflow and wire    0, 15.44 m              0, 15.45 m
first route before repair                -1.053 ns, TNS -11.3    -1.154 ns, TNS -17.7
after the setup repair                   -0.383 ns (router       -0.047 ns, TNS -0.1
                                         stopped twice)          (no stop)
end of the stage, hold                   -0.387 ns, +0.023 ns    -0.047 ns, +0.050 ns
hold delay cells in the stage            494                     349
=======================================  ======================  ======================

The global router's incremental session did not stop in layout-43's
stage, so its setup repair ran to its end; in layout-42's every try had
stopped at the same gcells (``runs/layout-42.rst``). Why it stops on one
database and not on the other was not traced. The stage's figures are
its own estimates on global routes, at corners that read as sign-off does
on detailed routes (``runs/layout-42s.rst``), but they are not read back
from the database in a session of their own.

The floorplan check on the stage's database:

::

  utilization over the L %                     52.1
  MISS utilization over the L within 40% to 50%
  MISS 20 chains, 18 and 19 on chan_clk, at most 700 flops, no first stage at an end
  unconstrained endpoints                      464
  MISS every constraint matches and every endpoint is constrained

The two last misses are six clock-gate copies that the tree builder left
without a clock (120 registers of the fill's staging words and issue
registers). They come from the tree builder, not from repair, so the
tree stage now joins such pins (commit 600978c); layout-43's database
was made before that, and the route ECO joins them. The utilization miss
is as layout-42's (2,068,258 um2 of cells).

Not run
-------

Layout-43's detailed route ran its first pass on 5 threads beside
layout-42's route: 273,393 violations in 1 h 46 min (layout-42: 269,045
in 38.7 min on 14 threads), and the run saved its route before pass 1,
as its deadline asked. Nothing after it has run.

::

  Route steps: pass 0, 273393 violations, 6375 s
  Route steps: stopped before pass 1, saved in build/flow/results/ihp-sg13g2/sos/base/5_2_route_steps.odb

Continued route
---------------

The route went on from its first-pass save through make on 12 threads
(flow of commit 28f4025), beside the rev B checks and CI. The restart pass
over every net, which counts as pass 1, took it from 273,393 to 1,173
violations in 2 h 3 min (17 h 32 min of CPU):

::

  Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
  Metal Spacing       43    603    109     35     42
  Recheck              0      2      0      4      0
  Short                0    217     55     23     40

The run was then stopped by hand during pass 2, before its deadline, to
give the machine to the post-route trial of ``runs/layout-42e.rst``: a
later save would have been worth no more than the first-pass save, since a
continued route repeats the every-net pass. The first-pass save
(``5_2_route_steps.odb``, next pass 1) is kept. Passes 2 to 24, the antenna
rounds and everything after them have not run on layout-43.
