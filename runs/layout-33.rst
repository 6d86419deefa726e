Run layout-33: the clock nets' wide rule set before the global route repairs
============================================================================

Layout-29c's global route stage ended at -0.183 ns setup and -0.141 ns
hold, but its database, read back in a session of its own, gave -0.297 ns
and +0.036 ns (R6-6). The stage gave every clock net the double-width rule
(``clock_double``) only after its last report, and the parasitic estimate
follows a net's rule. Read back from layout-29c's ``5_1_grt.odb`` with the
rule and again with the rule taken off the same 3,820 nets (both corners,
global-route parasitics, one session, 2026-12-25):

=========================  ====================  ==============  ==============
layout-29c, read back      setup WNS, TNS (ns)   hold slow (ns)  hold fast (ns)
=========================  ====================  ==============  ==============
with the rule              -0.297, -1.6          +0.025          +0.036
rule taken off             -0.183, -2.9          +0.136          -0.141
stage's own last report    -0.183, -2.9          --              -0.141
=========================  ====================  ==============  ==============

With the rule off the read-back equals the stage's figures, so the
difference was the rule alone: the stage repaired setup and hold against
clock arrivals of minimum-width clock wires, which detailed routing does
not build. The hold repair's 2,300 iterations on scan inputs behind late
gated clocks (R6-5) were spent on misses that the wide clock wires do not
have.

``flow/global_route_post.tcl`` now sets the rule after the first global
route and before any repair. Layout-33 runs the global route stage of
that hook on layout-28b's tree (the database that layout-29c started from),
2 threads, otherwise the flow of commit 18bf943:

==========================================  ==============  ==============
Figure (flow, global routes)                layout-29c      layout-33
==========================================  ==============  ==============
clock nets' rule during the repairs         off             on
first route setup WNS, TNS (ns)             -0.791, -16.8   -0.618, -4.1
first route hold WNS (ns)                   -0.990          -0.380
after setup repair (ns)                     -0.164, -2.3    -0.167, -0.2
delay cells before hold repair              307             6
hold repair                                 RSZ-0064 at     RSZ-0064 at
                                            -0.175 ns,      +0.079 ns,
                                            ~2,300 iter.    1,160 iter.
cells legalized after hold repair           3,116           1,290
stage end setup WNS, TNS (ns)               -0.183, -2.9    -0.167, -0.2
stage end hold WNS (ns)                     -0.141          +0.079
read back: setup (ns)                       -0.297          -0.167
read back: hold slow, fast (ns)             +0.025, +0.036  +0.144, +0.079
stage time                                  82 min          40 min
==========================================  ==============  ==============

The stage's figures and the read-back now agree. The hold repair stopped
with RSZ-0064 above zero (+0.079 ns against the margin of 0.10 ns), so no
delay cell was needed after it. Setup ends at -0.167 ns (TNS -0.2 ns), hold
at +0.079 ns, with no global-route overflow: by the bars of the global
route stage, layout-33 may go on to detailed routing. It was not taken
further here, since its placement is layout-28's and its detailed route
would start where layout-29n's did (345,241 violations after the first
pass, R6-4).

Layout-33's hook had the rule moved but not yet the wrapper below, which
changes nothing where the router does not stop.

If the router stops during a repair, the hook now closes the repair's
database journal, routes every net again and repeats the repair once
(``repair_inside_route``, R6-7). On layout-32's database the router
stopped with GRT-0229 inside the setup repair, at the same gcell, on four
runs. On the first the stage ended; on the second, ending the broken
incremental session stopped the program on an assertion in the router's
congestion report; on the third, taking a clock net's rule off with the
journal still open stopped it (signal 11). On the fourth the hook closed
the journal, routed every net again (1 min 23 s) and repeated the repair,
and the stage went on (``runs/layout-31.rst``).
