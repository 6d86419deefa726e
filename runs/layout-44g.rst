Run layout-44g: the global route stage without the clock nets' double-width rule
=================================================================================

Layout-44g repeats layout-43's global route stage from layout-43's tree
(RTL of commit c05b18f), with the flow of commit a745fa0 changed in a trial
copy only: the stage no longer gives the clock nets the double-width rule
(``flow/global_route_post.tcl``). It asks what the rule buys, since the
routes of layout-42 that were continued from a saved database came out
with open clock nets (``runs/layout-42e.rst``) and a third of layout-42's
router violations after pass 20 name a clock net (93 of 284). The
stage ran on 8 threads in 31 min. The change is not in the flow.

======================================  ======================  =====================
Figure                                  layout-43 (rule)        layout-44g (no rule)
======================================  ======================  =====================
first route before repair               -1.154 ns, TNS -17.7    -1.154 ns, TNS -17.6
hold before repair                      not read                -0.433 ns
after the setup repair                  -0.047 ns, TNS -0.1     -0.013 ns, TNS -0.0
hold delay cells                        349                     1,462
end of the stage, hold                  +0.050 ns               -0.023 ns
overflow                                0                       0
cell area                               2,068,258 um2           2,086,455 um2
======================================  ======================  =====================

::

  Global route: setup WNS -0.013 ns, TNS -0.0 ns, hold WNS -0.433 ns after setup repair
  Hold mend: 1462 delay cells, hold WNS -0.031 ns
  Global route: setup WNS -0.013 ns, TNS -0.0 ns, hold WNS -0.023 ns after repair

Without the rule the clock nets' estimated wires are slower and their
skew grows, so the hold repair needs four times the delay cells and ends
below zero, and the cell area grows by 18,197 um2 (about 0.5% more
utilization over the L). Setup is as good or better. Whether routes
without the rule read back without faults was not tried: no detailed
route ran on this database.
