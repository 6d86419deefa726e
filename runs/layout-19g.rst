Run layout-19g: clock roots for the south bands
===============================================

Layout-19g is layout-19's placement with a new clock tree and the new
global route stage, 4 threads. Layout-19e and layout-19f are the two tree
trials before it, on the same placement.

On layout-19's global routes one tree net, ``clknet_8_141``, joined the two
south tile channels across a macro row. No vertical layer passes over a
south macro, so the route went round by the west end (0.43 pF), and tile
5's registers were clocked up to 0.9 ns after their neighbours:

::

  8    0.239    0.535    2.367 ^ clkbuf_5_17_0_clk_regs/X (sg13g2_buf_16)
  5    0.380    0.195    2.562 ^ clkbuf_8_141__f_clk_regs/X (sg13g2_buf_16)
  5    0.021    0.597    3.159 ^ clkbuf_leaf_747_clk_regs/X (sg13g2_buf_16)
                0.000    3.159 ^ g_tile[5].u_tile.row_wen$_DFF_PN0_/CLK

Inside tile 5 a path of 2.07 ns then missed setup by 0.855 ns, and hold
repair put 0.7 ns delay cells into the window-to-tile paths.

Layout-19e gave the tree builder ``-balance_levels`` and a cluster diameter
of 60 um. Layout-19f moved every ``clk`` register and clock gate of each
south band onto a root buffer of its own at the band's west end and named
all 244 clock nets to the tree builder (flow/clock_bands.tcl). Each band's
tree was then within 0.15 ns, but hung from the main tree's leaves it ended
0.8 ns late (median 3.0 ns against 2.2 ns). Layout-19g moves each band
root up its chain of drivers toward the main tree's median
(``balance_band_clocks``).

==========================  ==============  ==============  ==============  ==============
Figure                      layout-19       layout-19e      layout-19f      layout-19g
==========================  ==============  ==============  ==============  ==============
tree, before repair (ns)    -1.623, -1.077  -1.630, -0.922  -1.945, -1.352  -1.243, -0.725
tree, after repair (ns)     -0.819, +0.015  -1.137, +0.024  -1.344, +0.095  -0.871, +0.012
south tiles' clock (ns)     2.59 to 2.99    not read        2.93 to 3.09    2.82 to 3.02
all registers p5 to p95     2.58 to 3.05    not read        1.94 to 3.07    2.33 to 3.00
global route setup, hold    -0.757, -0.281  not run         not run         -0.614, -0.197
==========================  ==============  ==============  ==============  ==============

Tree figures are setup WNS and hold WNS at slow with placement parasitics;
the clock arrivals are at slow. The global route figures are the stage's
own after its repair. Layout-19e is rejected, layout-19g is kept.

Layout-19g's global route has no overflow. The stage now repairs setup as
well as hold (run layout-19i). Inside the incremental router that repair
stopped with an error of the installed router:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (174, 128) usage=65535 limit=2700

so setup is repaired on the first route's parasitics and every net is
routed again before the hold repair. The repair's own estimate ended at
-0.078 ns, but routed again the design read -0.506 ns, and -0.614 ns after
hold repair, which stopped at -0.197 ns (RSZ-0064) from -1.031 ns.

Still open: the band roots are moved by whole chain steps and the new wire
from the tap to the band is not counted, so the tile bands end 0.3 to
0.5 ns after the other registers' median. Which hold endpoints are left
was not read.
