Run layout-24: the chain repairs on layout-19's netlist
=======================================================

Layout-24 is the flow of commit a4d43e9 on layout-19's synthesis and
floorplan, 8 threads: layout-19's flow with a third placement repair
without buffering after the chains left by the second are taken out, and
the same step after the tree's repair.

==================================  ==============  ==============
Figure                              layout-19       layout-24
==================================  ==============  ==============
chains of four or more left         2               0
placed WNS, TNS                     -0.786, -193.2  -1.548, -170.8
worst group                         fill staging    fill staging,
                                                    388 endpoints
==================================  ==============  ==============

The two chains that layout-19 left stood on the fill's select fanout from
``u_fill.set_tracks_q``, whose wires cross the hub. Taken out, they were
not replaced: the repair without buffering resized 339 cells, swapped pins
on 124 and stopped with RSZ-0062, and the select paths lost 0.76 ns. In
layout-23, whose staging flops stood in one block, the same step had
gained 0.05 ns. A step that helps only where the chains are not needed is
not kept, so both chain steps are taken out of the flow again, and the
committed flow is layout-19's. The run's tree stage was not judged.
