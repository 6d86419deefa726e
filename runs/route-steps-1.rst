Run route-steps-1: detailed routing in single passes from a saved database
===========================================================================

A detailed route of this design takes longer than one working run: on
layout-31's global route the router's first four passes took 41, 35, 31
and 49 min on 10 threads and left 62,033 violations. The flow's
``detailed_route`` keeps nothing between passes, so a route that is
stopped starts again from the global route. These trials, all on
layout-31's databases (commit 60241f4's flow, 6 threads unless stated),
test whether a route can be saved between passes and continued.

Trials
------

=====  =================================================================================================================  ===================================================================================================
Trial  Run                                                                                                                Result
=====  =================================================================================================================  ===================================================================================================
1      stock ``detailed_route`` on the database saved after the first pass                                                first pass 11 min, 223,934 violations against 231,834 before it: the schedule starts again
2      ``-single_step_dr``, two passes that rip up only nets with violations                                              both returned at once: the database keeps no violation markers
3      ``-single_step_dr``, first pass over every net with offset -2                                                      assertion in ``FlexDR::initDR_mergeBoundaryPin``: a session's first pass is the router's setup pass
4      an empty violation pass, then a pass over every net with eight maze rounds and the marker cost (as stock pass 17)  no stop; 335 violations after 30% of the workers, 601 after 50% (42 min); stopped there
5      ``flow/detail_route_steps.tcl`` with a deadline before its first pass                                              saved after the router's setup (about 6 min), status 3
6      ``flow/detail_route_steps.tcl`` from the global route, 3 threads                                                   its first pass ran past 10% of the workers without a stop; stopped there
=====  =================================================================================================================  ===================================================================================================

The stock pass 1 on the same saved route (its ordinary second pass in
layout-31) left 123,238 violations in 35 min on 10 threads; trial 4's
pass, in the half of the die that it reached, left 601. The cost is
about 2.4 times the time of the stock pass.

What the flow does now
----------------------

``make route`` runs the detailed route through ``flow/detail_route_steps.tcl``,
one pass at a time through the router's single-step commands. With
``ROUTE_DEADLINE`` set, the script starts a pass only if the last pass's
time still fits before the deadline, and otherwise saves the route with the
number of the next pass and the checksum of the global route that it came
from, and stops with status 3. The next ``make route`` goes on from that
database: it runs an empty violation pass and one pass over every net
(trial 4's pair, since the saved database has no markers), then the
remaining passes. Stock passes 1 and 2 are replaced by trial 4's pass.
After the last pass, antenna repair and the flow's own steps run as
before.

Layout-39 through make
----------------------

``make build/flow/results/ihp-sg13g2/sos/base/5_2_route.odb`` with
``ROUTE_DEADLINE`` set ran the script on layout-39's global route (RTL of
commit 64bc444, density 0.52 with the hub reserve, 10 threads). The first
pass left 239,348 violations in 2,184 s, about layout-31's 231,834. The
second pass would have ended after the deadline, so the script saved the
route with the pass number and the global route's checksum and stopped,
and make failed there, as written.

Not run
-------

Trial 4 was stopped at half of its pass, so its full count and time are
not known. No route has yet run through the script from its first pass
to its end.
