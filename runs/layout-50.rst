Run layout-50: layout-48's route in one session, past the pass over every net
==============================================================================

Layout-50 is a build of the current RTL (commit c05b18f's design,
testbench of 7974ad2) with layout-48's flow, from an empty build folder:
synthesis through the tree on 8 threads, the global route stage on 8, and
the detailed route through make on 14 threads with no deadline, so that
no save was read back. Its route stage runs no antenna rounds (below). It
repeated layout-48 to the picosecond and the violation up to the end of
pass 1:

::

  Clock tree: WNS -1.061 ns, hold WNS -0.515 ns before repair
  Clock tree: WNS -0.839 ns, hold WNS 0.031 ns after repair
  Hold mend: 411 delay cells, hold WNS -0.033 ns
  Global route: setup WNS -0.097 ns, TNS -0.2 ns, hold WNS 0.003 ns after repair
  Route steps: pass 0, 89354 violations, 1088 s
  Route steps: pass 1, 54664 violations, 2555 s
  Route steps: pass 2, 38232 violations, 3058 s
  Route steps: pass 3, 34296 violations, 3047 s

Detailed route
--------------

Pass 1 is the pass over every net (eight maze rounds), and pass 2 the
first that rips up only the nets with violations. Both took longer than a
pass of layout-48's restart (pass 2 there: 278 violations in 318 s), since
here the router counts and reroutes the first pass's faults:

====  ==========  ========
Pass  Violations  Time (s)
====  ==========  ========
0     89,354      1,088
1     54,664      2,555
2     38,232      3,058
3     34,296      3,047
====  ==========  ========

After pass 3:

::

  Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Cut Spacing          0      3      0      2      0      0      0
  Metal Spacing     4290      0   1813      0   2268      0    100
  Off Grid             2      0      0      0      0      0      0
  Short             9914      2   7660      4   6007      1   2230
  Total wire length = 12887263 um.

Pass 2 took the count down by 30% and pass 3 by 10%, and a pass with this
many violations takes about 50 minutes on 14 threads. At that rate the 24
passes do not end within one session of the machine, and a route that is
saved and continued does not count the faults it reads back
(``runs/layout-48.rst``). Layout-6, on the first floorplan, fell from
51,607 to 9,504 in its third pass; this route does not. The run was
stopped in pass 4 when the session ended, so no database of it was
written, and nothing after the route ran: no fill, GDS, sign-off, route
ECO or rev B ECO.

Antenna rounds moved to the route ECO
-------------------------------------

A detailed route after a round of diodes assigns tracks to every net again
(layout-48: 79,427 violations after the round's first pass), so each of
the route stage's up to three rounds cost as much as the route itself.
The route ECO already routes every net again after its timing repair.
Since this run, the route stage only reports antennas
(``drt_antennas.log``), and the route ECO puts diodes on the routed nets
that break a rule before its own detailed route, so that the first round
and the timing repair share one route (``flow/route_eco_drt.tcl``). The
route ECO has not run with this change.

What follows
------------

Two ways remain open, and neither was run: a continued route that first
takes the wires off every net that the router's own check
(``drt::check_drc_cmd``) finds in a fault on the save, so that the
router routes those nets again and counts them; and a floorplan or
placement that leaves the hub and the north-west channels fewer
crossings, so that the passes converge within a session.
