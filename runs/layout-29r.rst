Run layout-29r: Metal2 and Metal3 kept back in the hub for pin access
=====================================================================

Layout-28d showed the first detailed-route passes short of Metal2 over the
whole hub and at the tile channels' mouths, and a reserve over the whole
die overflowing at the mouths. Layout-29r tries a reserve over the hub's
rows alone. It routes layout-29c's global-route database again with the
stage's layer settings and, in the box from the core's south-west corner
to (1,300, 1,370) um, half of Metal2 and half of Metal3 kept back
(``set_global_routing_region_adjustment``). The box ends 37 um below the
north-west macros and about 380 um west of the south macros, so the
channel mouths and the hub's corner beside the south mouths keep every
track. The clock nets' wide rule is taken off for the route and put back
on the same 3,820 nets after it. Layout-29n is layout-29c's own database,
unchanged. Both then run the detailed router's first two passes on 7
threads side by side (``-droute_end_iter 1``, antenna repair off).

A second reserve (Metal2 0.3, Metal3 0.4 in the same box) also routed with
no overflow and was not taken further.

=====================================  ==============  ==============
Figure                                 layout-29n      layout-29r
=====================================  ==============  ==============
global route overflow                  0               0 (19 extra
                                                       iterations)
Metal2 demand in the global route      556,854         446,623
Metal4, Metal5 use                     15.3%, 23.9%    24.5%, 30.6%
setup, hold fast (read back, ns)       -0.297, +0.036  -0.730, -0.289
first pass violations                  345,241         294,348
first pass time (7 threads)            1 h 51 min      1 h 31 min
=====================================  ==============  ==============

Layout-29r's first pass, against layout-28d's on layout-28's database:

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0  45829      0  11723      0  10629      0   8957
  Recheck             25      0   8525      0   8934      0   8054      0   4714
  Short                0     19  88891    513  34047    341  30219    605  32273

The reserve took Metal2's shorts from 136,845 (layout-28d) to 88,891 and
its spacing markers from 66,511 to 45,829, but the wires that it moved up
doubled the shorts on Metal4 (14,677 to 30,219) and Metal5 (15,499 to
32,273). Against layout-29n's own first pass (345,241 violations: Metal2
shorts 139,313, spacing 68,858; Metal4 and Metal5 shorts 15,075 and
14,636), the reserve gives 15% fewer violations and an 18% shorter pass
(10 h 6 min of CPU time against 12 h 26 min). That is a gain, but far
from the halved routing time that ``signoff help closing`` reports for a
reserve over the whole die, and it moves the load to Metal4 and Metal5 rather than removing it.
The reserve is not in the flow yet: its effect on the stage's repairs has
not been run, and both runs were stopped after their first pass.

Setup and hold are read back from each database without any repair on the
new routes. Layout-29r's routes are longer for the nets moved off Metal2
and Metal3, and its worst path (-0.730 ns) runs from
``u_sched.grant_take_row[5]`` through a hold delay cell (0.651 ns) that
the stage had put there on layout-29c's routes. In the flow the reserve
would be set before the first route, so the stage's repairs would see it.
