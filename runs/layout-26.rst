Run layout-26 and layout-27: port cells held at their pins
==========================================================

Both runs start from layout-25's synthesis and floorplan (RTL of commit
051d2b7). Layout-26 buffers the ports in the PRE hook of the second global
placement and holds each buffer beside its pin through it
(``flow/port_buffers.tcl``), 3 threads. Layout-27 also holds the register
that drives each output port beside that port's buffer, 5 threads.

=============================  ==============  ==============  ==============
Figure                         layout-25       layout-26       layout-27
=============================  ==============  ==============  ==============
placed WNS, TNS (ns)           -1.950, -93.0   -0.263, -0.5    -0.147, -0.4
failing endpoints placed       160             5               not read
tree WNS, hold (ns)            -2.208, +0.034  -1.165, +0.028  -0.403, -0.290
global route, first route      stopped         -5.949, -2.429  -4.200, -1.150
global route, after repair     stopped         stopped         see below
=============================  ==============  ==============  ==============

Layout-26's only failing group at placement was ``hd_ready`` into
``u_hd`` (-0.263 ns): the input buffer now stood at the pin, but the
hard-decision queue's control (``queued_q``, the slot pointers) stayed at
the hub beside the readout, so the input still crossed the die to it. On
the tree the group read -0.960 ns. Its global route had 9 overflows left
after 20 iterations, read -6.564 ns after the setup repair and the new
route, and was stopped; the path was not read.

Layout-27 placed at -0.147 ns, but the scan outputs are output ports too,
so the last register of each of the 20 chains was held at the west edge
beside its ``scan_out`` pin (a window entry, a FIFO word, a staging word,
x = 14 um), away from its own logic. The scan outputs are left out of the
register hold since (layout-28). On layout-27's first global route the
worst path ran from the FIFO in the strip below the notch to the fill's
beat register through placement-repair buffers in the upper tile channel,
so the route went round by the bands' west end:

::

  _216860_/Y (sg13g2_o21ai_1)   6.507  (2443, 1232)
  wire14483/X (sg13g2_buf_8)    8.294  (2294, 1081)
  wire14481/X (sg13g2_buf_16)   8.638  (1848, 1077)
  u_fill.shift_value_q[20]/D    slack -2.503

This is the cross-band repair net of R5-3 again.
