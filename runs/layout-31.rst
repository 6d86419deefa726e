Run layout-31 and layout-32: the hub's cell density and the first detailed-route pass
=====================================================================================

Layout-28d and layout-29n left 339,211 and 345,241 violations after the
first detailed-route pass (R6-4). This record looks at where the hub's
cells stand and tries two ways to spread them, each from layout-28's
floorplan and synthesis through placement, the tree, the global route
stage and the first detailed-route pass.

Diagnosis: the hub is full in most places and empty in one
------------------------------------------------------------

Cell area over row area, read from layout-29c's global-route database:

=========================  ==============  ==================  ============
Region                     cells           cell area (um2)     utilization
=========================  ==============  ==================  ============
hub (south-west quarter)   73,284          1,399,554           60.1%
north-west channels 0-3    2,510 to 3,084  46,333 to 56,148    51 to 62%
south channels, lower      6,243           121,753             26.6%
south channels, upper      6,719           140,342             30.7%
strip under the notch      6,115           146,273             58.9%
east strip                 1,414           32,873              12.1%
rows above the NW tiles    0               0                   0.0%
=========================  ==============  ==================  ============

Of the hub's cell area, 42% is scan flops (9,225), 25% buffers (15,968:
about 7,000 of them fanout-tree buffers and 4,100 wire repeaters) and 5%
hold delay cells (3,856). Over 50 um squares the hub is far from even:
16% of its squares are empty (its south-west corner, below about
x = 650 um and y = 500 um) and 54% are over 70% full, 15% over 90%.
Global placement packs the cells to its target density of 0.70, and the
repair, tree and hold cells added after it are legalized beside their
neighbours.

In layout-28d's marker report (the first 10,000 markers of each kind after
its second pass), the markers in each 50 um square grow with the square's
cell density: 0 in empty squares, 12 a square at 50-60%, 17 at 60-70%,
20 at 70-80%, 24 at 80-90% and 25 at 90-100% (up to 361). Density is one
cause; squares at 50-60% still hold markers.

The two runs
------------

Both start from layout-28's floorplan database and use the flow of commit
18bf943 with the clock rule set before the global route stage's repairs
(``runs/layout-33.rst``) and half of Metal2 and Metal3 kept back in the
hub's rows for the global route (as layout-29r, now set before the first
route). Each ran on 4 threads, side by side.

* Layout-31: global placement at a target density of 0.52 in place of
  0.70, so that the hub's cells (47.9% of the free rows at global
  placement) spread over nearly all of it.
* Layout-32: the north-west tiles stand 87 rows (328.86 um) higher, their
  bottom ends at y = 1,736.12 um, so the hub grows by the band between it
  and them (about 540,000 um2 of rows, 40.8% of the free rows filled at
  global placement), at a target density of 0.50. This moves the tiles
  away from the hub against the floorplan that R3-2 asked for, and the
  floorplan check's north-west rule does not hold it; it is a trial.

``runs/layout-31-density.png`` (layout-31 after the global route stage)
and ``runs/layout-29c-density.png`` draw the cell density
(``scripts/congestion_map.py``, full green at 80%). The hub's 50 um squares:

===========  ======  =======  ======  ======  ======  ======  ======  =======
Run          0-10%   10-40%   40-50%  50-60%  60-70%  70-80%  80-90%  90-100%
===========  ======  =======  ======  ======  ======  ======  ======  =======
layout-29c   16%     8%       4%      7%      11%     20%     19%     15%
layout-31    0%      12%      10%     24%     31%     18%     3%      2%
layout-32    10%     18%      16%     27%     18%     7%      2%      1%
===========  ======  =======  ======  ======  ======  ======  ======  =======

(layout-32's hub includes the new band, read after the tree.)

Results
-------

==========================================  ==============  ==============  ==============
Figure                                      layout-28/29c   layout-31       layout-32
==========================================  ==============  ==============  ==============
placement density target                    0.70            0.52            0.50
HPWL after detailed placement (m)           9.97            10.74           10.26
placed setup WNS, TNS (ns)                  -0.270, -1.2    -0.948, -14.3   -1.036, -11.5
after the tree's repair (ns)                -0.257          -1.195          -1.084
global route overflow                       0               0               0
global route wire length (m)                13.99           14.97           14.45
first route setup WNS (ns), with the rule   -0.618 (l-33)   -0.961          -1.730
after setup repair (ns)                     -0.167 (l-33)   -0.545          -0.411
stage end setup WNS, TNS; hold (ns)         -0.167, -0.2;   -0.545, -0.9;   -0.411, -3.0;
                                            +0.079 (l-33)   +0.076          +0.091
global route stage time                     40 min (l-33)   39 min          63 min (with
                                                                            one full route
                                                                            again)
first pass violations                       345,241 (29n)   231,834         186,275
first pass time, CPU time                   1 h 51 min,     53 min,         58 min,
                                            12 h 26 min     6 h 45 min      4 h 41 min
                                            (7 threads)     (8 threads)     (5 threads)
wire length after the first pass (m)        --              13.07           12.52
==========================================  ==============  ==============  ==============

Layout-31's first pass:

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0  42231      0   8011      0   7014      0   6857
  Recheck             32      0   9439      0   8823      0   6893      0   3823
  Short                0     20  73743    595  23169    358  17829    454  22514

Against layout-29n (the same first pass on layout-29c's route, no reserve,
density 0.70) that is 33% fewer violations and 46% less CPU time; against
layout-29r (the reserve alone, rerouted) 21% fewer. Metal2 shorts went from
139,313 (29n) and 88,891 (29r) to 73,743, and the Metal4 and Metal5 shorts
that the reserve alone had doubled (30,219 and 32,273 in 29r) are 17,829
and 22,514.

The spread costs setup: the placed WNS is -0.948 ns against -0.270 ns,
and the stage ends at -0.545 ns against layout-33's -0.167 ns. At the
stage's end only three endpoints miss: ``u_sched.col_rq_ready`` (-0.55 ns)
and ``u_sched.row_rq_ready`` (-0.34 ns), each about 20 gates of the
scheduler's ready logic ending in two mux4 cells and a wire to the port
register at its pin, and ``u_fill.shift_value_q[121]`` (-0.01 ns). Hold
ends at +0.076 ns.

Layout-31's later passes ran again from its global route on 10 threads
(``-droute_end_iter 4``; the first pass repeated its count of 231,834 in
41 min). The run was stopped during its fifth pass, to land:

=====  ===========  ========  ===============================================
Pass   violations   time      Metal2 shorts, spacing; Metal3-5 shorts
=====  ===========  ========  ===============================================
0      231,834      41 min    73,743, 42,231; 23,169, 17,829, 22,514
1      123,238      35 min    52,603, 32,261; 16,568, 8,048, 5,963
2      110,101      31 min    47,578, 28,167; 14,059, 7,695, 5,529
3      62,033       49 min    24,960, 15,028; 10,234, 4,416, 1,837
=====  ===========  ========  ===============================================

Layout-28d's second pass had taken 339,211 only to 238,137; layout-31's
takes 231,834 to 123,238, and the fourth pass halves the count again.
Metal2 still holds about two thirds of what is left. At this rate a whole
detailed route would need several more passes of 30 to 50 minutes each on
10 threads; how many was not run.

Layout-32's stage and first pass
--------------------------------

On layout-32's database the global router stopped with GRT-0229 (vertical
edge usage 65535 at gcell (267, 205), about (1,682, 1,292) um, beside the
south arm's west macros under the notch) inside the setup repair's second
pass, at the same point on four runs; the fourth went on by routing every
net again and repeating the repair (R6-7, ``runs/layout-33.rst``). The
stage then ended at -0.411 ns setup (TNS -3.0 ns) and +0.091 ns hold. Its
misses are in the fill: ``u_fill.shift_value_q`` words and
``u_fill.fill_iterations`` from ``u_fill.head_q``, through fanout trees
and wire repeaters. Its first pass left 186,275 violations (Metal2
shorts 60,512, spacing 32,993) with 12.52 m of wire, 20% fewer than
layout-31's, in 4 h 41 min of CPU time.

Conclusion
----------

The density of the hub's cells drives the detailed router's load: spread
over the whole hub, the first pass drops by a third and the second by
half, and a larger hub (layout-32) drops it further. Both spreads cost
setup in two places that were already the worst at density 0.70: the
scheduler's ready logic (``u_sched.col_rq_ready`` is the only miss of
layout-33, at -0.167 ns) and the fill's control fanout. Neither placement
meets the global route stage's bar of about -0.2 ns, so neither is in the
flow. The next step is to shorten those two paths at their cause (the
ready logic's depth and the placement of the fill's control), then place
at the lower density with the hub reserve. Layout-32's higher north-west
tiles would need the floorplan's rule, the specification and a review
changed first; it stays a trial.

Layout-30's stop at density 0.60
--------------------------------

Layout-30 (density 0.60, otherwise layout-28's flow) had stopped at
detailed placement with ``DPL-0017 cannot place instance
g_tile[2].u_tile.u_sram_set1.u_macro_11343``. Read from its failed
database, that instance is not the macro but an ``sg13g2_tiehi`` on one of
the macro's inputs, which the flow sets on its pin (1,099.22, 1,410.60 um)
at the lower end of channel 2's west pin edge, in the channel's exclusive
region (x = 965.65 to 1,099.09 um from y = 1,407.26 um; the channel's rows
start at y = 1,402.38 um, so the region's edge cuts a row). In the
legalizer's public source (``placeGroups2`` and ``brickPlace2``), DPL-0017
comes from its fallback for a region: when any cell of the region finds
no site in the first pass, every cell of the region is set down again,
each searching from the region's nearest corner, and this one found none. It was not traced further.
Layout-31 (0.52) and layout-32 (0.50) legalized every cell in the first
pass (no placement failure).
