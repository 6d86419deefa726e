Run layout-19r: detailed routing of layout-19, stopped
======================================================

Layout-19r started the detailed route of layout-19's global-route database
(zero overflow, setup -0.757 ns and hold -0.281 ns after that stage's hold
repair) with the route settings of this commit: up to 24 passes, antenna
repair after the route. It ran on 8 threads beside other runs. Its purpose
was to learn how the router copes with the new floorplan, whose global
route no longer overflows, while the timing work went on.

The first pass took 1 h 31 min (11 h 22 min of CPU time) and left 353,550
violations, nearly all on Metal2, the pin-access layer:

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Cut Spacing          0      9      0     14      0     10      0     12      0
  Metal Spacing        0      0  68090      0  17307      0   7200      0   6475
  Off Grid             0      0     10      0      0      0      0      0      0
  Recheck             28      0  11103      0  11317      0   4164      0   3027
  Short                0     12 139373    992  50428    421  17427    362  15769

The second pass was at 30 % with 324,211 violations about 30 minutes
later, when the run was stopped to give its threads to the global-route
runs of layouts 19g, 26 and 27, whose timing is far better than
layout-19's. No routed database was written.

The global route keeps all of Metal2's tracks (flow/global_route_pre.tcl),
and its report put Metal2 at 32.6 % use overall. Where the Metal2 shorts
lie was not mapped, because the router writes its marker report every
fifth pass only. The cause of the Metal2 load is therefore still open, and
the next detailed route should start from a database that meets the timing
bar, with the marker report of its first pass written.
