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
after hold repair (ns)              -0.757, -0.281  -0.788, -0.765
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
the registers' median from which the output budgets count. The stage's hold repair
worked through them for about 25 minutes and stopped with RSZ-0064 at
-0.836 ns (TNS -1.0 ns) on the scan inputs of ``u_hd.sign_lanes``, whose
gated clock is among the latest (up to 3.27 ns against a median of
2.34 ns on layout-28's tree); the
stage ended at -0.788 ns of setup and -0.765 ns of hold. So the better
placement did not carry through: the output registers at their pins need
hold delay on every output, and the late band and readout clocks leave
hold misses that the repair cannot close without setup loss.

Layout-28b repeats the tree on layout-28's placement with the band roots
moved one chain step at a time and measured after each step
(``balance_band_clocks``):

==================================  ==============  ==============
Figure (tree, slow)                 layout-28       layout-28b
==================================  ==============  ==============
band medians against the others     not printed     +0.046, +0.250,
(band 0, 1, 2; ns)                                  +0.128
tile bands' clock (ns)              2.72 to 3.02    2.77 to 3.07
median of all registers (ns)        2.343           2.757
tree WNS, hold after repair (flow)  -0.614, +0.031  -0.257, +0.034
==================================  ==============  ==============

The bands come within 0.25 ns of the other registers, but each step hangs
the band's wire on a higher net of the main tree, and the registers'
median insertion delay rose by 0.41 ns. Layout-28b's global route stage
(10 threads) had no overflow and read -0.791 ns setup and -0.990 ns hold on
its first route (layout-28: -1.503, -0.986), then -0.849 ns and -1.192 ns
after the setup repair and the new route of every net: on this database
routing again cost more than the repair gained. Its hold repair was at
-0.732 ns (TNS -7.9 ns, again the scan inputs of ``u_hd.sign_lanes``)
after 840 iterations when the session's runs were stopped; the stage did
not finish. Layout-27's global route stage was stopped in its hold
repair (-0.852 ns on ``g_tile[7].u_tile.fill_addr_q[7]`` after 1,400
iterations).
