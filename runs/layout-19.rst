Run layout-19: bank tiles mapped as modules
===========================================

Layout-19 is the flow of commit 7208db2 from synthesis to the global
route stage, 7 and 8 threads: each bank tile is mapped by synthesis as a
module of its own and flattened before the netlist is written, hub cells
that global placement leaves in a channel strip are moved out past the
mouth, and only flow-added buffers, inverters, delay cells and ties join a
channel's region. Its tree stage ran without the commit's move of clock
buffers into the north-west channels (the hook was added after the stage
started); layout-19b is that tree stage with the move, on the same
placement.

Cause
-----

On layout-18's placement each north-west mouth carried about 620 signal
nets, against about 290 that the tile's ports give. Flat synthesis had
merged the tiles' read-word selects with the ports' rotation, and the
floorplan's marking of tile cells (a walk back from the SRAM pins and two
neighbour passes) took in hub gates: 721 to 832 signal nets joined each
tile's marked cells to the rest. In bank 1's channel 120 nets ran from tile
gates to hub gates outside, 105 from hub buffers to tile gates inside, and
hub gates in the channel took inputs from tile 0 and sent outputs over the
macros to tile 2's channel.

Synthesis and placement
-----------------------

==================================  ==============  ==============
Figure                              layout-18       layout-19
==================================  ==============  ==============
flops in the netlist                13,800          13,627
nets from a tile to the rest        721 to 832      293
tile cells (each)                   2,295 to 2,302  2,108 to 2,128
hub cells moved out of the strips   none (joined)   749
cells joining a region, first       5,601           4,510
legalization
HPWL after detailed placement       11.20 m         9.79 m
placed WNS, TNS                     -0.208, -9.4    -0.786, -193.2
route trial overflow (5 iter.)      2,339           1,144
north-west / south                  502 / 1,837     0 / 1,144
nets over a macro (trial)           5,389           5,210
==================================  ==============  ==============

Mapped flat, synthesis had moved the readout's 64 sign registers in front
of the tiles' 4:1 read-word picks (256 flops on ``u_hd.sign_clk``, named
after the tiles' ``ro_rdata``) and merged 8 of each port's 32 ``pos_q``
copies. Mapped by tile, the netlist has the RTL's 64 sign flops and all 32
copies. CI (bench, model cross-check, flow through global placement and
early sign-off) passes with this synthesis, and sign-off's gate-level
simulation of the synthesized netlist passes all seven testbench runs
(``signoff run --only equiv,gatesim``; its equivalence check and the final
netlist's runs need a routed database and did not run).

The placed worst paths are the fill's staging words again, now from both
the FIFO's read pointer (214 endpoints, -0.819 ns after the tree) and
``u_fill.set_tracks_q`` (292, -0.811 ns). The 1,024 staging flops spread
over the whole hub (x 97 to 1,666 um, y 90 to 1,364 um), and the worst
path crossed the hub three times: from ``set_tracks_q`` at (1,331, 1,134)
to a select gate at (328, 366), back to (1,300, 1,050) and to a staging
flop at (185, 1,122).

The route trial's picture is ``runs/layout-19-trial-congestion.png``.
The south overflow stands upright over the macro rows, as in layout-18:
38 nets join the two channels and about 70 the upper channel and the strip
above it, most of them through repair buffers of long hub nets.

Tree
----

-1.623 ns setup and -1.077 ns hold before the repair, -0.819 ns and
+0.015 ns after. Clock nets across the north-west mouths after the tree:
33, 68, 64 and 58 (banks 0 to 3).

Global route stage
------------------

Run with 20 congestion iterations (``GLOBAL_ROUTE_ARGS`` on make's command
line; the flow then gave 5, and gives 20 since this run). The first route ended with no overflow
after 16 of its extra iterations, in 4 minutes:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2         1706298        556833           32.63%             0 /  0 /  0
  Metal3         1313033        593320           45.19%             0 /  0 /  0
  Metal4         1959925        278787           14.22%             0 /  0 /  0
  Metal5         1756562        390099           22.21%             0 /  0 /  0
  Total          6735818       1819039           27.01%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 13662324 um

Before the hold repair: -0.777 ns setup and -0.773 ns hold. The hold
repair inserted 55 buffers and stopped with RSZ-0064 at -0.281 ns
(setup -0.757 ns).

The hold misses lie on tile 5's registers at the fast corner, whose clock
arrived 1.2 ns after their launch's. A tree buffer in the lower south
channel, at (2,074, 455) um, drove leaf buffers in the upper one, at
y = 769 to 784 um, across the macro row, where no upright track is free.
Global routing took that net round by the arm's west mouth (0.39 pF), and
the leaf buffer behind it took 0.768 ns at the fast corner:

::

     8    0.258    0.514    1.468 ^ clkbuf_5_17_0_clk_regs/X (sg13g2_buf_16)
     5    0.391    0.097    1.565 ^ clkbuf_8_141__f_clk_regs/X (sg13g2_buf_16)
     4    0.026    0.768    2.333 ^ clkbuf_leaf_749_clk_regs/X (sg13g2_buf_16)
                   0.001    2.334 ^ g_tile[5].u_tile.row_rd_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Layout-19b
----------

The tree stage with the commit's move of clock buffers into the north-west
channels of their loads (131 moved) read -0.992 ns setup and +0.019 ns hold
after its repair. Its global route stage (20 iterations) also ended with no
overflow, but read -1.569 ns setup and -2.443 ns hold before the hold
repair, and was stopped there. The move reached only the north-west
channels and left the south arm's clock nets across the macro rows.

Fixes that followed
-------------------

* The tile mapping and the strip rule stay: the north-west mouths no longer
  overflow, and global routing reaches zero overflow with the tree in.
* The clock-buffer move into the north-west channels is taken out of the
  flow again (layout-19b). Moving the tree's and the repair buffers by
  pocket was tried next and not kept either (``runs/layout-20.rst``,
  ``runs/layout-22.rst``).
* Holding the fill's staging flops in one block beside the fill was tried
  and not kept (``runs/layout-20.rst``, ``runs/layout-23.rst``).

Not run: detailed routing, since setup at global route stays over the bar
of -0.2 ns.
