Run layout-28: the current flow to the global route stage
=========================================================

Layout-28 is the flow of commit fce96cc on layout-25's synthesis and
floorplan (RTL of commit 051d2b7): port buffers and the registers of the
functional outputs held at their pins, south band clock roots, and setup
repair in the global route stage. Placement and tree ran on 6 threads, the
global route stage on 10.

==================================  ==============  ==============
Figure                              layout-19       layout-28
==================================  ==============  ==============
placed WNS, TNS (ns)                -0.786, -193.2  -0.270, -1.2
tree WNS, hold (flow, ns)           -0.819, +0.015  -0.614, +0.031
tree, ``make report`` (ns)          not run         -0.289 setup,
                                                    -0.237 / -0.207
                                                    hold slow / fast
global route overflow               0               0
first route setup, hold (ns)        -0.777, -0.773  -1.503, -0.986
after setup repair (ns)             (no repair)     -0.500, -1.216
after hold repair (ns)              -0.757, -0.281  see below
==================================  ==============  ==============

At placement only five endpoints fail; the worst is ``row_wb_valid`` into
the row port's write buffer (-0.289 ns on the tree). The two tile bands'
registers are clocked at 2.72 to 3.02 ns against a median of 2.34 ns for
all registers at slow, so the band roots still end late.

The hold misses on a separate global route of the tree database (20
iterations, both corners: 455 endpoints, -1.047 ns at fast)
lie on the row and column read-data outputs (191 and 26 endpoints), the
readout's sign registers (98), tile registers (57) and the hard-decision
outputs (23). The output registers now stand at their pins, so the wire
that used to delay each output is gone, and their leaves are clocked before
the registers' median from which the output budgets count. The hold repair
of the stage works through them slowly: after 610 of its iterations it
stood at -0.935 ns (TNS -11.2 ns) on ``u_hd.sign_lanes[1]/SCD``.
