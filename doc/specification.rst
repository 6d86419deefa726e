Siquijor-SOS specification
==========================

Siquijor-SOS is the soft-output store of a tape-drive read channel's iterative
product-code decoder. It holds a 128 x 128 data set of 4-bit soft values in
one of two sets of eight two-port 256 x 32 SRAMs, serves a row decoder and a
column decoder that sweep the set at the same time, merges their write-backs
where they collide, fills the other set from the detector stream and sends the
hard decisions of each finished set. It runs at 137 MHz (7.30 ns) at the slow
corner (1.08 V, 125 C) of IHP SG13G2.

The behaviour at the ports is specified in ``doc/interface.rst``. This
document gives the structure, the pipeline, the clocking and the floorplan,
with the sizes and margins derived.

Units
-----

=================  ==============================================================
Unit               Function
=================  ==============================================================
``sos_top``        ports, reset synchronizers, wiring
``sos_sched``      sweep counters, trackers (16 row and 48 column reads),
                   collision prediction, occupancy counts, window rule, readys,
                   write-back issue, set state, swap, decode end, readout start
``sos_win``        one bank's collision window: ``WIN_DEPTH`` entries of
                   {address, state, value or change}, merge by saturating add
``sos_bank_tile``  bank b of both sets: two SRAMs, input and capture registers,
                   role multiplexers, same-cycle forwarding
``sos_row_port``   row read and write-back port, rotation by r mod 8
``sos_col_port``   column port, rotation by g mod 8 and the corner-turn transpose
``sos_fill``       configuration decode, de-interleave by track, staging, fill
                   writes behind the readout
``sos_hd``         readout of a finished set and the hard-decision output
``sos_det_fifo``   asynchronous FIFO (16 x 66 bits), stream state, reset handshake
``sos_sram``       wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
``sos_cg``         clock gate wrapper (sg13g2_slgcp_1)
``sos_sync``       two-flop synchronizer
``sos_rst_sync``   reset synchronizer with a test-mode bypass
=================  ==============================================================

Pipeline
--------

A read is accepted in cycle c. The hub registers its grant at the end of c,
the tile input registers take it at the end of c + 1, the SRAM samples at the
end of c + 2, and the read data are captured beside the macro pins at the end
of c + 3. The port unit rotates or transposes them into its output flops at
the end of c + 4, so the data are at the port in cycle c + 5. A write-back
issued in cycle g takes the same stages, with the merge between the grant
register and the tile input register, so reads and writes reach the SRAM in
the order of their issue.

The SRAM's clock-to-output at the slow corner is 5.25 to 5.5 ns, so its read
data go to a capture flop within about 100 um, through no logic. With 5%
derate and 220 ps of uncertainty, this leaves about 1.2 ns. The macro inputs
come from flops in the tile. Their hold times (about 0.85 ns on the address and
1.03 ns on the data at slow) are met with delay cells.

The scheduler's decision is a one-cycle loop: sweep counters, next
positions, collision prediction against the trackers and the eight occupancy
counts, the window rule, and the readys. It stays inside ``sos_sched``. The
readys are flops and follow from registered state, so the decoders' valids
(arriving 2.9 ns and 3.6 ns into the cycle) only select between decisions
computed ahead.

Window depth
------------

``WIN_DEPTH`` sets the entries per bank and moves the area most. It is the
depth nearest the planned size among those that keep ``set_cycles`` at or
below 2,191 in both revisions. The reference model's workload
(``model/study.py``) gives 2,074 cycles at depth 4 in rev A but 2,237 in rev
B, where the longer column pipeline holds more reads in flight while the
early-stall bit takes one entry away. Depth 5 gives 2,052 and 2,118, so
``WIN_DEPTH`` is 5. ``runs/depth_study.rst`` has the table of both figures and
of the cell counts by depth.

Each entry of depth costs about 3,100 cells and 640 flops over the eight
banks. At depth 5 the design has about 49,000 logic cells and 11,800 flops
before buffers and scan, so the size estimate is about 49,000 cells, not the
first estimate of 32,000 instances. The standard-cell area, about 1.2 mm2
with scan flops, is within the planned 1.0 to 1.2 mm2.

Progress
--------

Write-backs are never held back by the windows, so a window drains whenever
the decoders can write back, and a decoder can write back a codeword once it
has read all of it. A read can only wait for an entry on a word that the other
side holds, or on a word that already has an entry. Once the complete
codewords have drained, each side holds only its open codeword. A stalled row
read therefore faces a column codeword that is open in the same half of the
row. The column's next block then needs entries only for the row's words of
that half, and those lie in the row's other half or are held by the column
itself, so the two sides can never both wait on each other. This holds for any
depth of at least 1. The Murphi pipeline model checks it by exhaustive search
at depths 1 and 2 on a cut-down array (``make model``), and the testbench runs
the whole design at depth 2 (``make test-depth2``). The lower bound of 2 in
the accepted range comes from throughput and size, not from progress.

Clocks and resets
-----------------

``clk`` reaches the SRAMs and every main-domain flop through one tree.
``chan_clk`` reaches only the FIFO's write side and the stream state. The
domains meet at the FIFO's Gray pointers and at the handshake levels of the
reset scheme, each through a two-flop synchronizer. Configuration words travel
in the FIFO, so they need no crossing of their own.

Each reset is asserted asynchronously and released through its own
synchronizer. Under ``test_mode`` the synchronizers are bypassed so that scan
controls the resets.

The clock tree is built by the flow's tree builder with leaves of at most
7 sinks, one below the kit's fanout limit of 8, so that the revision B flop
can join any ``clk`` leaf near the scheduler. Buffers of the trunk are at most
100 um apart. The SRAM clock pins are balanced with the registers. The
constraints are read again once the tree is built, because the port budgets
count from the mean clock arrival at the registers, and only then is timing
repaired. Run ``make clock-report`` for the insertion delay and skew at each
corner.

Test
----

Scan uses mux-D scan flops, one clock domain a chain, at most 700 flops a
chain, stitched by placement. The first synthesis gave about 10,000 flops on
``clk`` and 1,170 on ``chan_clk``, so 16 chains could not hold the ``clk``
flops within 700 a chain. The block has 20 chains: 18 on ``clk`` (about 560
flops each, which leaves room for the ECO's flop) and 2 on ``chan_clk``
(``scan_in[19:0]``, ``scan_out[19:0]``). No chain ends on a synchronizer's
first stage. The clock gates take ``scan_en`` on their test enable.

Floorplan
---------

The outline is an L: a bounding box W x H with W = 1.2 H, whose north-east
quarter is notched out for the channel detector. The L's area is 3/4 of W x H.
At 48% utilization (cells and macros over the L),

  W x H = (A_cells + 1.54 mm2) / 0.36

where A_cells is the standard-cell area after the tree and repair and 1.54 mm2
is the sixteen macros (96,266.63 um2 each). The floorplan script computes the
outline from the synthesized area plus 40% for the tree, ties and repair
(measured in run layout-1). The notch is a placement and routing blockage on
every layer and carries no grid.

The macros stand in eight tiles. A tile is bank b of set 0 and bank b of set
1, rotated so that their pin edges face a shared channel c that
holds the tile's own logic (per-pin registers, selects, hold cells and ties).
The tile's read words and the merged write words are kept as nets in
synthesis, so that their selects are not merged with the hub's logic and each
bit crosses the channel's mouth on one wire.
After each global placement, every register on a macro pin is put beside its
pin, the tile's other cells at the centre of their placed neighbours, and
every other cell is moved out of the channel past its mouth. Detailed
placement then legalizes them. The placer's own fences can't be used here,
because it counts the notch and halo blockages against every fence and stops
(GPL-0305). The tiles of an arm stand 1.92 um apart, on the macros' sides
without pins: abutted, the macros' n-wells came closer than the kit's 1.8 um
(NW.b1). For the same rule the rows end 2.4 um short of every macro. The
four tiles sit flush with the core's outer edge of the arm and leave 20 um
toward the hub, and the channels share the rest of the arm's core width
(``flow/tile_geometry.tcl``):

  c = (W/2 - 10.08 - 20 - 3 x 1.92 - 8 x 136.97) / 4, in whole sites

which is 132.96 um at W = 3,327.36 um. The channels bind the global route's
vertical tracks (run layout-4: up to 471 nets across a mouth), so they get
all the width that the arm has. The floorplan script stops below c = 118 um,
and the floorplan check holds every channel to that and to the others.
Banks 0 to 3 stand in the north-west arm against
the north edge, banks 4 to 7 in the south arm against the south edge, east of
the column pins, with the east edge beside them left for ``hd_*``. Every access
touches all eight tiles, so both arms carry the same traffic whichever set is
active.

The hub (scheduler, port units, windows' merge paths) is the south-west
quadrant and the strips at the channel mouths, with the scheduler at the L's
inner corner. The FIFO and the fill sit at the notch corner.

===========  ===========================================================
Pins         Edge
===========  ===========================================================
``row_*``    west, below the north-west tiles
``col_*``    south, west of the south tiles
``hd_*``     east, beside the south tiles
``det_*``    the notch's two inner edges, near its corner
clocks       near the hub
===========  ===========================================================

Power
-----

Standard-cell rails run on Metal1, horizontal stripes on Metal5 and vertical
stripes on TopMetal1, with the block pins on TopMetal1. TopMetal2 is left to
the chip. The TopMetal1 stripes run on over the macros and reach the rotated
macros' supply pins on Metal4 through via stacks. The stacks are kept to two
by two cuts so that their pads leave Metal5 free for signals crossing the
macros. The flow stops after the grid is built if any supply pin or grid
shape is cut off. Each Metal5 stripe lies midway between two rails, clear
of the rails' via-stack pads (M5.b), and the south arm's top row ends at the
notch corner, so that no rail runs along the notch's edge without a stripe
above it. Signals use Metal1 to Metal5; for routing, Metal4, which no cell
pin uses, has vertical tracks every 0.42 um, the others every 0.48 um
(vertical) and 0.42 um (horizontal). The static IR drop must stay within 3%
on each rail.

Revision B
----------

The next drive format lengthens the column decoder's pipeline. Revision B adds
one configuration flop for bit 6 (early stall): while it is set, the window rule
uses ``WIN_DEPTH`` - 1. The flop is loaded in the cycle in which the fill takes
the configuration word and acts from the next cycle. The change is an ECO on
the routed revision A database, with macros, clock tree and placement frozen
apart from at most 150 added or moved instances.
