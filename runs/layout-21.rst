Run layout-21: fill staging held in the east strip
==================================================

Layout-21 is layout-20 with the staging block moved to the east strip
beside the south tiles' east ends (ten columns, x 3,111.7 to 3,293 um,
y 308.6 to 1,087 um), below the readout's cells, and with repair buffers
moved by pocket after the first legalization. 8 threads.

The design repair inserted 10,848 buffers in 4,241 nets (layout-19: 7,923
in 3,022; layout-20: 9,525 in 3,574), since the staging words now fed the
north-west tiles' issue registers from about 3 mm away. 7,471 new cells
joined the channels' regions (layout-19: 4,510), and the first
legalization failed in tile 3's channel:

::

  Tiles: 166 cells moved off the blocked rows, 7471 new cells joined their channel's region
  [ERROR DPL-0017] cannot place instance g_tile\[3\].u_tile.b_capture_q\[0\]\[0\]$_DFF_P_.

The east strip was not tried again. The next runs hold the block at
layout-20's place (layout-22 and layout-23).
