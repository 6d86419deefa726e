Run layout-42e: the stages after the route, tried on layout-42's route after pass 20
=====================================================================================

Layout-42's saved route after detailed-route pass 20 (the router counted
284 violations, ``runs/layout-42.rst``) was taken through the stages that
follow a finished route, in a copy of its results, to try them before a
route of the current RTL ends. The antenna rounds and passes 21 to 24 did
not run, so the route stood in for ``5_2_route_drt.odb``. Flow of commit
28f4025, then 77f9bd9; 14 threads, beside nothing else.

Route ECO
---------

The repair session read the database as sign-off does and repaired it:

::

  Route ECO: before repair: setup WNS -1.607 ns TNS -322.5 ns, hold WNS 0.126 ns slow -0.007 ns fast
  [INFO RSZ-0051] Resized 638 instances: 638 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 256 instances.
  Route ECO: after setup repair: setup WNS -0.352 ns TNS -1.8 ns, hold WNS 0.126 ns slow -0.007 ns fast
  Route ECO: after hold repair: setup WNS -0.352 ns TNS -1.8 ns, hold WNS 0.226 ns slow 0.052 ns fast
  Route ECO: 1872 changed nets, 76 of them new, 1 wires removed here, 1880 nets without a detailed wire

The first try stopped in its detailed route at once:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2754.48, 1089.58) end=(2754.535, 1089.06), layer Metal2 on net clknet_4_15_0_clk

The wire of that net had 300 points in the routed database and 134 after
``extract_parasitics`` alone: extraction rewrites every wire in tree order,
and the router cannot read the rewritten wire. Commit 77f9bd9 extracts in a
session of its own (``flow/route_eco_rcx.tcl``), so the repair session
reads the wires as routed. The second try gave the same repair figures,
and its detailed route started, but its first iteration, which routes only
the 1,880 nets without wires, had raised the count from 284 to 119,620
violations at 70% of the design. It was stopped there.

A route read back from disk
---------------------------

The jump comes from the saved route itself, not from the repair:

* ``drt::check_drc_cmd`` on the saved route, with nothing routed, reports
  21,991 violations, the report holding at most 10,000 shorts and 10,000
  spacing markers, so the count is higher. The renamed database gives the
  same figure.
* A pass that routes only nets without wires (rip-up mode 3), started on
  the saved route in a session of its own, left 210,780 violations
  (26 min on 3 threads) and 13,373,153 um of wire. The run that saved the
  route had reported 13,441,052 um; the saved wires add up to
  13,435,435 um in the database.
* Sign-off's own checks, below, find 1,157 open nets and 1,750 shorts.
  Every open net that the routing and LVS reports name is a clock net
  with the double-width rule.

So the route on disk has opens and shorts that the router did not count.
Sign-off's routing check on layout-43's first-pass save, which was written
at the end of the session that routed it and never read back into the
router, finds no open net, and its wire length (1.3477e7 um) is the
router's own figure for that pass (13,476,943 um); it keeps the first
pass's rule faults, 18,371 Metal2 spacing faults among them (``signoff run
signoff/sos.toml --only routing -j 8``, 14 min). Layout-42's route had been read back from its first-pass save and
routed on for the restart pass and passes 2 to 20. So the save keeps the
route as the router holds it, and the damage comes from reading a saved
route into the router and routing on; the later passes neither count nor
mend it. Every open net that the reports name is a clock net, and all
clock nets carry the double-width rule (3,832 nets). The faults are not
confined to those nets: with the 3,832 clock nets' wires taken out of the
saved route, the router's check still reports over 20,082 markers, shorts
and spacing between other nets, and only its min-area markers go (1,893 to
2).

A read and a write alone show the loss. Layout-43's first-pass save was
read into the router, given the empty setup pass (no routing) and written
again; sign-off's routing check then finds 12 open nets where the save
had none, all named ones clock nets, with the same wire length
(1.3477e7 um). So the router's read of a saved route drops some clock
connections, and the passes after a restart add more. How was not
traced. Layout-6's route, made before every clock
net had that rule and never read back between passes, read back with
1,401 markers where its router had counted 1,504 (``runs/layout-6.rst``).

Sign-off on the saved route
---------------------------

``signoff run signoff/sos.toml -j 14`` (29 min) on the saved route with the
clock-gate join and the renames, fill cells, final report and GDS, without
the route ECO's changes (``runs/layout-42e-signoff.txt``):

====================  ======================================================
Group                 Result
====================  ======================================================
passed                design, size, bench, structure, placement, crossings,
                      equiv, coverage, gatesim, mutants, grid, macros, rtl,
                      corners, power (171.4 mW), ir, exceptions,
                      constrained, sdc, goals
slack                 -1.607 ns setup at slow (761 endpoints, TNS -322.5
                      ns), -0.007 ns hold at fast (2 endpoints)
clocks                every item passes; only the pending row fails, as
                      nothing under it fails any more
electrical            37 slew pins at slow (worst 4.295 ns at a window clock
                      gate's GATE), 6 capacitance pins (worst 326.1 fF)
antenna               1,087 nets
parasitics            1,157 nets with no or partial parasitics (the open
                      nets)
routing               1,157 open nets; 19,560 Metal2, 3,923 Metal3 and
                      3,213 Metal4 spacing faults; 93 cut faults
lvs                   1,113 opens, 1,750 shorts, 2 wires touching a macro's
                      inner Metal3
drc                   M2.b 25,670, M3.b 4,991, M4.b 3,956, M5.b 1,635, M2.e
                      1,127 and 12 more rules
record                recorded figures are layout-6's
====================  ======================================================

The setup and hold figures are those that the route ECO's session read
(-1.607 ns, -0.007 ns), so its parasitics and constraints agree with
sign-off. The port skew and clock slew misses of ``runs/layout-42s.rst``
came from the first-pass snapshot, whose joined clock net had no wire.

.. image:: layout-42e-route.png

The picture is the database's ``make report REPORT_STAGE=6_final``: the
supply grid covers most of the view, and the router's violations are not
drawn.

Not run
-------

The rev B ECO, its sign-off, the views and the scan shift did not run on
this database: its route is open, and the ECO's own detailed route reads
the database back as the route ECO does. The every-pass cost of a
continued route stays: a restart pass over every net on layout-43 took
2 h 3 min on 12 threads (``runs/layout-43.rst``).
