Run layout-22: repair buffers moved by pocket
=============================================

Layout-22 is layout-20's floorplan and staging block, with two changes to
the placement repair: every repair buffer that stands in one south band
while all its loads stand in another moved to that band's nearer mouth
before the setup repair (581 moved, 7 moved out to the hub), and a third
repair without buffering after the chains left by the second were taken
out. Layout-23 is the same run without the move. 7 threads each.

==================================  ==============  ==============
Figure                              layout-22       layout-23
==================================  ==============  ==============
placement repair, TNS before        -3,655.2        -3,277.7
placed WNS, TNS                     -3.324, -600.0  -0.695, -10.9
==================================  ==============  ==============

The move made the repair's start worse (TNS -3,655 against -3,278 ns), and
the repair did not recover: the moved buffers left long wires from the
previous buffer of each chain, now routed through the mouth, which the
repair's estimate had not seen before. The move is not kept, and neither is
the tree-stage version of it (``runs/layout-20.rst``, layout-19d).
