Run layout-23: staging block with a third placement repair
==========================================================

Layout-23 is layout-20 (the fill's staging flops held in one block 350 um
west of and 400 um below the notch corner) with a third setup repair
without buffering after the chains left by the second are taken out
(``flow/detail_place_post.tcl``). Placement and tree with 7 and 6 threads.

==================================  ==============  ==============  ==============
Figure                              layout-19       layout-20       layout-23
==================================  ==============  ==============  ==============
placed WNS, TNS                     -0.786, -193.2  -0.745, -9.8    -0.695, -10.9
chains of four or more left         2               8               0
route trial overflow (5 iter.)      1,144           3,379           3,435
north-west / south / hub            0 / 1,144 / 0   133 / 3,009 /   142 / 3,080 /
                                                    191             185
tree, after its repair              -0.819, +0.015  not run         -1.025, +0.015
==================================  ==============  ==============  ==============

Global routes with 20 congestion iterations, in OpenROAD sessions with the
stage's layer settings, ended with congestion (GRT-0115) on both
layout-23's placed database and its tree database. The tree database's
route took about 35 minutes (layout-19's: 4 minutes, no overflow), and its
detours left -5.988 ns setup and -3.566 ns hold at fast.

After the tree the worst groups were the scheduler's grant copies to the
windows (-1.025 ns, 10 endpoints), ``col_rq_valid`` to the scheduler
(-0.686 ns), ``hd_ready`` to the readout (-0.421 ns) and the FIFO's read
pointer to the staging words (-0.393 ns, 141 endpoints). The grant copy's
path ran through a fanout tree that crossed the hub twice, to window 3's
logic in the strip below the notch at (2,001, 1,236) um, and through 16
chained repair buffers that the tree's repair had strung.

Taking those chains out of the tree database and repairing setup again
without buffering took WNS from -1.025 to -0.892 ns and TNS from -36.0 to
-16.6 ns, with hold unchanged (an OpenROAD session on the stage's
database).

Decision
--------

The staging block is not kept: it fixes the fill's paths but moves the hub
units in front of the upper south channel, and global routing no longer
converges. The third placement repair and the tree-stage step were put in
the flow and taken out again after layout-24 (``runs/layout-24.rst``).
