Run layout-28d: first detailed-route passes of layout-28, and the Metal2 load
=============================================================================

Layout-28d runs the detailed router on layout-28's global-route database
(flow of commit fce96cc, zero overflow) for its first two passes only
(``DETAILED_ROUTE_ARGS="-droute_end_iter 1 -verbose 1"``, antenna repair
off), on 8 threads. Its purpose was to see whether the Metal2 load that
stopped layout-19r (R6-4) is still there with layout-28's placement, and
where it lies. A second check routes the same database globally with the
layer adjustments that ``signoff help closing`` gives for a fast detailed route
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), one thread, 30
congestion iterations, with the clock nets' wide rule off.

The first pass took 1 h 20 min (10 h 5 min of CPU time) and left 339,211
violations, nearly as many as layout-19r's 353,550:

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Cut Spacing          0     11      0     17      0      7      0     13      0
  Metal Spacing        0      0  66511      0  16300      0   6418      0   5048
  Recheck             35      0  11127      0  11095      0   3906      0   2963
  Short                0     18 136845    948  47076    395  14677    293  15499

  Total wire length on LAYER Metal2 = 3341007 um.
  Total wire length on LAYER Metal3 = 3878071 um.
  Total wire length on LAYER Metal4 = 2356603 um.

The global route that the pass follows keeps every Metal2 and Metal4 track
and 70% of Metal3 (``flow/global_route_pre.tcl``). With those
adjustments the same database does not route:

========  ===========  ===========  ==============
Layer     resource     usage        overflow
========  ===========  ===========  ==============
Metal2    522,123      56.9%        4,938
Metal3    944,731      63.4%        5,171
Metal4    1,579,633    46.0%        16,298
Metal5    1,420,805    41.1%        1,576
total     4,467,292    49.4%        27,983
========  ===========  ===========  ==============

That route took 49 minutes. Of its overflow in the congestion report,
15,493 lies on gcells with no capacity left: over the north-west tiles'
macros in the arm's lowest 420 um (y = 1,390 to 1,810 um), in the notch
(x = 1,660 to 2,330 um, y = 1,390 to 2,225 um) and over the south macros.
The router pushes wires there once the open gcells are full. The other
5,373 lies in the open gcells: in the lowest 280 um of the four
north-west channels (x near 250, 580, 1,080 and 1,410 um, 200 to 330 a
gcell bin of 166 x 139 um) and at the hub's north-east corner beside the
south arm's mouths (x = 1,330 to 1,660 um, y = 695 to 1,250 um).

``runs/layout-28d-reserve-congestion.png`` draws it (``scripts/congestion_map.py``
on that route's report and layout-28's cells): green is cell density, red
the overflow.

Diagnosis: the zero overflow of the current global route comes from taking
every Metal2 and Metal4 track, including the tracks that the detailed
router needs for pin access, and that is the likely cause of the Metal2
shorts and spacing. With the reserve, the shortage lies at the tile channels'
mouths, where every tile net runs, and there no layer setting alone
removes it. The markers of the second pass (below) show the hub's rows
short as well.

The second pass ended at 238,137 violations, after about another 1 h 25 min;
the run took 2 h 59 min in all and wrote a database that is not clean. The
router's marker report holds only the first 10,000 shorts and 10,000
spacing markers (81% on Metal2), and all of those lie west of
x = 1,660 um: over the whole hub, 40 to 450 in each bin of 166 x 139 um,
and up to 1,222 a bin in the lowest 420 um of the north-west channels.
So the Metal2 load is not only at the mouths; the hub's cell rows are
short of Metal2 for pin access as well. The south arm is not in the
sample, so its share is unknown. A placement at a lower target density (layout-30,
0.60 against 0.70, otherwise the flow of commit 18bf943) was started to see
whether spreading the hub's cells eases the hub's north-east corner; it
cannot widen the channels. It stopped at detailed placement with
``[ERROR DPL-0017] cannot place instance
g_tile\[2\].u_tile.u_sram_set1.u_macro_11343``, a macro that the flow
holds fixed; the cause was not traced and the run was not repeated.
