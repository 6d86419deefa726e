Run layout-25: the fill's beat register
=======================================

Layout-25 is the RTL of commit 051d2b7 (the fill registers each rotated
beat before the staging words) with the flow of that commit and the south
band clock roots of layout-19g, 3 threads, from synthesis.

==================================  ==============  ==============
Figure                              layout-19       layout-25
==================================  ==============  ==============
placed WNS, TNS (ns)                -0.786, -193.2  -1.950, -93.0
endpoints under 0 after repair      643             160
fill staging group                  -0.810          gone
FIFO to ``shift_value_q``           (not a path)    -0.488
worst group                         fill staging    ``hd_ready`` to
                                                    ``u_hd.hd_data``,
                                                    64 endpoints
tree WNS, hold (ns)                 -0.819, +0.015  -2.208, +0.034
==================================  ==============  ==============

The register did what it was for: no staging word is left among the
failing endpoints, and the FIFO read ends in the new flops beside the FIFO
at -0.488 ns before the tree. The run was still rejected, because the
``hd_ready`` input buffer (``input13034``) and the two gates behind it were
placed at (1643, 1179) um, 1.7 mm west of the port at the east edge. The
input's paths to the 64 output registers beside that pin then crossed the
die twice through eight buffers:

::

  input13034/X       4.073  (1643, 1179)  sg13g2_buf_16
  _154049_/Y         4.725  (1621, 1111)  sg13g2_nor2_2
  wire20207/X        5.633  (3159, 1013)  sg13g2_buf_16
  fanout_tree_3104/X 7.010  (1651, 1115)  sg13g2_buf_16
  rebuffer21954/X    8.192  (2937, 1262)  sg13g2_buf_16
  u_hd.hd_data[37]/D 8.627  (3225, 1236)

The take of a beat also counts down the readout's outstanding reads, whose
logic is held at the hub, and wire length alone drew the buffer there. On
layout-19 the same cells stood near the pin. The fix, holding every port
buffer beside its pin through the second global placement, is run
layout-26. The global route stage of layout-25 was stopped.
