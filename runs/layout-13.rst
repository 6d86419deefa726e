Run layout-13: macro-aware fanout trees and south-arm relocation
================================================================

Layout-13 starts from layout-11's floorplan and first global placement
(flow of commit b5b52b4 plus the changes below, 8 threads, uncommitted
working tree). The trials of layout-11 had shown that the global router
crossed the south macros upright, where the capacity is 0, on fanout-tree
nets whose groups held loads on both sides of a macro and on cells that
global placement had put on the far side of a macro from their loads.

Changes tried
-------------

* Fanout trees by pocket (``flow/pockets.tcl``, ``build_fanout_trees``):
  loads in one tile channel or south band are grouped among themselves, and
  the pocket's last buffers count as standing at its mouth. Kept.
* Relocation of the free cells east of the hub after global placement and
  again before legalization: each cell went to the place (hub edge, east
  margin, strip under the notch, or a channel for repair buffers) with the
  shortest routed length when a wire between two south bands must leave by
  an end. Not kept (below).
* The clock nets' wide rule set after global routing, not at the tree.
  Kept.

Results
-------

Placed: WNS -0.407 ns, TNS -50.2 ns (layout-11: -0.345 ns, -39.2 ns).
Route trials of the placed database (``make route-trial``):

==========================================  ========  ==========  =======  ===========
Trial                                       Overflow  North-west  South    Setup WNS
==========================================  ========  ==========  =======  ===========
layout-11, Metal2 0.15, 5 iterations        6,725     3,289       3,436    -1.416 ns
layout-13, Metal2 0.15, 5 iterations        6,194     3,170       2,935    -1.122 ns
layout-11, Metal2 0.0, 5 iterations         3,832     424         3,408    -1.548 ns
layout-13, Metal2 0.0, 5 iterations         3,256     411         2,795    -1.140 ns
layout-11, Metal2 0.0, 30 iterations        365       365         0        -10.282 ns
layout-13, Metal2 0.0, 30 iterations        347       323         24       -10.528 ns
layout-13, Metal2 0.0, Metal3 0.15, 30 it.  310       310         0        -6.135 ns
==========================================  ========  ==========  =======  ===========

With Metal2 open, the overflow over the macro rows between the two south
channels fell from 968 to 50: the fanout trees no longer join the two
channels. The overflow over the upper south macros stayed (2,205 to 2,030):
the nets that cross them run from the hub into the upper channel, and they
go round over the strip because the channel's west mouth is full. Counted
on the placed databases, 949 nets (layout-11) and 1,073 (layout-13) enter
the upper channel from the hub, and 825 and 974 the lower one, against
about 1,240 level tracks across a 332.64 um mouth on Metal3 and Metal5. The
relocation put 1,295 cells in the first pass, the readout's output queue
among them, into the east margin and the hub's edge, which added about 130
nets to each south mouth and made the readout's output paths the longest:
with 30 iterations the worst setup endpoints are ``u_hd.hd_data`` bits.

Tree and global route
---------------------

The tree stage ended at -0.825 ns setup and +0.004 ns hold (the stage's
estimate; layout-11: -0.446 ns), worst from ``u_fifo.read_bin_q`` to the
fill's word registers. The global route stage took the tree builder's rule
off 445 clock nets, and its first route (15 iterations, Metal2 open) ended
after 21 minutes with 3,620 overflow (Metal4 2,111, Metal2 788, Metal3
371, Metal5 350), without a GRT-0273 restart. Its setup repair ended at
-2.338 ns on ``u_hd.hd_data[51]``; before the POST hook's hold repair the
stage read -3.092 ns setup and -2.248 ns hold, and the run was stopped
there. The relocation is therefore not kept, and the fanout trees by
pocket have not yet been placed and routed without it.

What was not run
----------------

No placement with the pocket trees alone, no detailed route and no
sign-off group. The figures are the flow's estimates.
