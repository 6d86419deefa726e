Run layout-19i: setup repair on the global routes
=================================================

Layout-19i runs the repair stage written for the routed database
(``flow/route_eco.tcl``) on layout-19's global-route database, 1 thread:
slew and capacitance repair, setup repair at slow, hold repair at slow and
fast, all with the global routes' parasitics, inside an incremental global
route. Its purpose was to see how much of layout-19's setup miss is left
for repair once the routes exist. Until now the global route stage repaired
hold only, because on layout-3 (then -1.7 ns) its setup repair had run for
over half an hour.

==================================  ==============  ==============
Figure (global routes, slow)        before repair   after repair
==================================  ==============  ==============
setup WNS, TNS (ns)                 -0.757, -26.2   -0.032, 0.0
hold WNS slow, fast (ns)            +0.104, -0.280  +0.104, -0.168
buffers added, cells resized        --              about 60, 70
==================================  ==============  ==============

The first attempt, with the clock nets' wide rule still on, read -0.855 ns
before and +0.054 ns after repair: the rule changes the clock wires'
estimated resistance. Both attempts then stopped in the incremental
route's end:

::

  [ERROR GRT-0183] Net clknet_8_232__leaf_clk_regs: heap underflow during 3D maze routing.
  [ERROR GRT-0183] Net _073629_: heap underflow during 3D maze routing.

This is an error of the installed router in its incremental mode, on a
database read from disk. The stage now catches it and routes every net
again. Routed again from scratch, the third attempt read -0.284 ns of
setup and -0.275 ns of hold at fast, because the new routes differ from the
ones that the repair saw. Setup repair after global routing is taken into
the global route stage (flow/global_route_post.tcl), where the routes are
still in memory; layout-19g is its first run.

Not checked: hold at fast was not closed by this repair (RSZ left
-0.168 ns); the endpoints were not read.
