Run layout-20: fill staging held beside the notch corner
=========================================================

Layout-20 is layout-19's synthesis and floorplan with the fill's 1,024
staging flops held in one block of 32 rows, centred 350 um west of and
400 um below the notch corner (x 991 to 1,636 um, y 866 to 1,108 um),
through the second global placement. Placement with 8 threads; its tree
stage was stopped. Layout-19c and layout-19d are tree stages on
layout-19's placement with the tree's buffers moved by pocket.

Placement
---------

==================================  ==============  ==============
Figure                              layout-19       layout-20
==================================  ==============  ==============
placed WNS, TNS                     -0.786, -193.2  -0.745, -9.8
fill staging paths, worst           -0.811          -0.151
worst group                         fill staging    grant copy to
                                                    window (-0.745)
route trial overflow (5 iter.)      1,144           3,379
north-west / south / hub            0 / 1,144 / 0   133 / 3,009 / 191
nets over a macro (trial)           5,210           5,501
==================================  ==============  ==============

The block fixed the fill: its paths went from -0.811 to -0.151 ns, and TNS
from -193.2 to -9.8 ns. But it stood where layout-19 had placed about
116,000 um2 of window 3, the scheduler and the ports, in front of the upper
south channel's west mouth. Those cells moved, several of the column port's
and the readout's registers into the strip below the notch, and 71 nets
joined repair buffers in the two south channels (38 in layout-19). The
trial's south overflow stands upright over both macro rows.

The worst path, from ``u_sched.g_grant_copy[8].col_wr_q`` to window 3, ran
through a chain of 24 ``sg13g2_buf_2`` repair buffers (2.8 ns) at
(2,000, 1,240) um, one of 8 chains that the second placement repair left.
On the placed database, taking those chains out and repairing again with
``repair_timing -skip_buffering`` took WNS from -0.745 to -0.611 ns and
TNS from -9.8 to -7.6 ns (experiment in an OpenROAD session, not a flow
stage).

Layout-19c
----------

Moving the tree's buffers by pocket (every clock buffer whose loads stand
in one pocket to their centre inside it, and every one whose loads stand
in several pockets to the hub) on layout-19's placement moved 124 buffers
in and 253 out. The tree stage then read -1.122 ns setup and -0.919 ns hold
at fast after its repair (71 endpoints: tile registers and the readout's
slots). The move sent every south buffer to the arm's west end, also those
whose loads stood in the readout's strip at the east end: the readout's
output clock then drove 0.443 pF and its next buffer took 0.808 ns.

With a buffer leaving a south band sent out at the end nearer its loads,
and repair buffers whose net joins two south bands moved as well
(layout-19d, the same placement), the tree stage read -3.572 ns setup and
-1.390 ns hold before its repair and -2.780 ns and -0.209 ns after it. The
worst paths, from the FIFO's read pointer to the staging words (515
endpoints), lost about 2 ns against layout-19's tree, so moving buffers
after the tree is not kept.

Fixes that followed
-------------------

* The staging block was tried in the east strip beside the south tiles'
  east ends, which held only 21,000 um2 of the readout's cells
  (``runs/layout-21.rst``: legalization failed).
* Repair buffers whose net joins two south bands move into the band of
  their loads, at its mouth, before the placement repair (layout-22; not
  in layout-23).
* After the second placement repair, any chain left is taken out and the
  repair runs once more without buffering (layout-22 and layout-23; taken
  out of the flow again after ``runs/layout-24.rst``).
