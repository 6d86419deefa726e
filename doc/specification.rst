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
                   {address, state, value or change}, the change of each lane
                   for the merge
``sos_bank_tile``  bank b of both sets: two SRAMs, input and capture registers,
                   role multiplexers, same-cycle forwarding, the merge
``sos_merge``      saturating add of a write word and its change, in front of
                   an SRAM's data pins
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

A read accepted in cycle c ends one stage in each of six registers, so its
data are at the port in cycle c + 6. The wires between the hub and the
tiles run 1 to 3 mm. Each of them runs from a register to a register, with
at most a select at one end, except that the window's entry select is
followed by a 5-bit subtraction ahead of its wire to the tile.

=====  ===========  =======================================  ====================================
Cycle  Stage        Ends in                                  Logic in front
=====  ===========  =======================================  ====================================
c      grant        ``sos_sched`` grant registers, one copy  decision loop, pick by the request
                    per tile and one per arm's windows       valids
c + 1  tile input   the tile's input registers               none (hub-to-tile wire)
c + 2  SRAM         the macro's input latches                role selects, column address,
                                                             write-through enables, merge add
c + 3  capture      capture flops beside the macro pins      none (SRAM clock-to-output)
c + 4  port input   the port's bank registers (``bank_q``)   set and source select in the tile
                                                             (tile-to-hub wire)
c + 5  output       ``rd_data``, ``rd_valid``, ``rd_idx``    rotation, and for the column port
                                                             the transpose
=====  ===========  =======================================  ====================================

A write-back issued in cycle g takes the same stages up to the SRAM, so
reads and writes reach the SRAM in the order of their issue. The port's
``bank_wdata`` register and the grant copies end stage g. In cycle g + 1
the bank's window compares and selects its entries and forms the change to
add to each lane, from -15 to 15 (the first write-back's value, or the
column's word when both sides write the word in one cycle, less the base).
The tile registers the raw write word and the change, and ``sos_merge``
adds them with saturation in cycle g + 2, in front of the DIN pins. The
window's own records (first write-back values and base values) are loaded
as before, and the base still comes from the tile's read word in stage
c + 4.

A readout read issued in cycle i takes the tile stages of a row read on
port A, through a 2:1 set select, and ``sos_hd`` registers the 64 sign
bits at its input at the end of cycle i + 4. The rotation follows in cycle
i + 5, so beat k can be presented from cycle i(k) + 6. The eight read
credits still cover every beat in flight, so the readout keeps its rate
of one beat a cycle.

The fill registers each beat after the track gather and the lane rotation,
together with the word enables (``shift_value_q``, ``shift_enable_q``), and
the staging words shift in the next cycle. The 1,024 staging flops stand
between the FIFO and the tiles that their banks feed, so without this
register the FIFO's read select, the gather and the rotation shared one
cycle with the wire to the farthest staging word (run layout-19: -0.819 ns
from the FIFO read pointer and -0.811 ns from ``set_tracks_q`` after the
clock tree). A buffer whose last beat is taken in cycle t can issue from
cycle t + 2, one cycle later than before. The fill is paced by the
detector stream, so the set's completion moves by at most that cycle.

The issue registers of each pair of neighbouring banks select their
staging words with a copy of the queue head and phase of their own, so the
head register serves only the issue control. With one head register for the 256 word selects and the
control, its path to ``fill_done`` ran through 1 mm and more of wire and
was the worst of the design before placement repair (-8.586 ns, run
layout-34). The interlock limit of the head's phase is decoded a cycle
ahead into a register that the issue compares with ``ro_count``. Both
outcomes of the issue (the same head and phase, or the next phase and,
after phase 1, the other buffer's record) are decoded beside the issue,
which picks one. A record written in a cycle
belongs to a buffer that cannot issue in the next, so that register is
never stale when it is used.

==============================  ==============================  ==========================
Wire                            From                            To
==============================  ==============================  ==========================
grants                          grant copy of the tile          tile input registers
write words                     port ``bank_wdata``             tile input registers
merge changes                   window entry select             tile input registers
fill words and addresses        fill issue registers            tile input registers
readout address and enable      ``sos_hd`` copy of the tile     tile input registers
read words                      tile select                     port bank registers,
                                                                window base registers
readout words                   tile select                     ``sos_hd`` sign registers
==============================  ==============================  ==========================

The select registers that drive many loads are copied, and the copies are
kept in synthesis so that they are not merged again. Each tile has its own
grant copy, set selects and readout address. Each group of 8 bits of a
read word has its own copy of the set and source selects.

The scheduler's ready registers stand beside their port pins, where they
drive the port and the port unit, 1.2 mm from the scheduler. The scheduler
reads its own copies of them, which stand beside it. It computes the
readys of the next cycle from both registered flag sets, one for each
outcome of the last column request, and the registered column accept
selects between the two after the window rule, ahead of the two ranks of
muxes by the request valids. With that select at the flags, the path from
the accept copies through the window rule to ``col_rq_ready`` missed setup
by 0.55 ns at global route (run layout-31).

Synthesis maps each tile as a module of its own and flattens it into the top
only before the netlist is written (``flow/synth_keep.tcl``,
``flow/synth.tcl``). The tile's ports then stay nets, and every cell of a
tile carries the tile's name. On the floorplan of run layout-19, 293 signal
nets join a tile's cells to the rest of the design. Mapped flat, as up to
run layout-18, ABC merged the tiles' read-word selects with the ports'
rotation, and the floorplan's marking of tile cells took in hub gates, so
that 721 to 832 nets joined each tile to the rest.

The SRAM's clock-to-output at the slow corner is 5.25 to 5.5 ns, so its read
data go to a capture flop within about 100 um, through no logic. With 5%
derate and 220 ps of uncertainty, this leaves about 1.2 ns. The macro inputs
have room for logic behind the tile's input registers. In the kit's slow
Liberty the setup time is -0.92 to -0.38 ns on DIN, -0.74 to -0.20 ns on
ADDR, 0.32 to 0.85 ns on MEN and WEN and -0.08 to 0.46 ns on REN. The hold
times (1.03 ns on DIN, 0.85 ns on ADDR, about 0.4 ns on the enables) are met
by that logic and by delay cells.

The scheduler's decision is a one-cycle loop: sweep counters, next
positions, collision prediction against the trackers and the eight occupancy
counts, the window rule, and the readys. It stays inside ``sos_sched``. The
readys are flops and follow from registered state, so the decoders' valids
(arriving 2.9 ns and 3.6 ns into the cycle) only select between decisions
computed ahead. The write-back credit of a read counts from cycle c + 6,
when its data reach the port.

Window depth
------------

``WIN_DEPTH`` sets the entries per bank and moves the area most. It is the
depth nearest the planned size among those that keep ``set_cycles`` at or
below 2,191 in both revisions. The reference model's workload
(``model/study.py``) gives 2,113 cycles at depth 4 in rev A but 2,313 in rev
B, where the longer column pipeline holds more reads in flight while the
early-stall bit takes one entry away. Depth 5 gives 2,053 and 2,123, so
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
has read all of it. The window rule checks a bank only for a read that can
take an entry in it, so a read can only wait for an entry on a word that the
other side holds (or on the word that both sides read together), or on a word
that already has an entry. A read that takes no entry is never held back by
the occupancy, whatever the depth in force.

Once the complete codewords have drained, each side holds only its open
codeword, and every entry lies on a word that one of the sides holds. A
stalled row read therefore faces a column codeword that is open in the same
half of the row, and the row holds only words of the row's other half. The
column's reads up to the end of its codeword stay in that segment, so they
take no entry and meet no word with an entry, and the column finishes its
codeword and writes it back. In the same way a stalled column read faces a
row that has read only the half of that segment, and the row's other half
takes no entry. So the two sides can never both wait on each other.

The argument does not use the relation between the occupancy and the depth.
It therefore also holds in rev B, where setting the early-stall bit can leave
a bank one entry above the new depth, and for a bit that changes in any
cycle. It needs a depth of at least 1, so rev B needs a ``WIN_DEPTH`` of at
least 2.

The Murphi pipeline model checks progress by exhaustive search at depths 1
and 2 on a cut-down array (``make model``). In its rev B run at depth 2 the
early-stall bit can change between any two cycles and is then held at either
value, and progress must hold from every state reached. That run covers one
iteration instead of two, to stay within five minutes, so it leaves out the
read that waits on a word with an entry, which needs a second iteration. The
variant ``pipeline_rev_b_every_bank``, which checks every bank, must fail. The
testbench runs the whole design at depth 2 (``make test-depth2``). The lower
bound of 2 in the accepted range comes from throughput and size, not from
progress.

Clocks and resets
-----------------

``clk`` reaches the SRAMs and every main-domain flop through one tree.
``chan_clk`` reaches only the FIFO's write side and the stream state. The
domains meet at the FIFO's Gray pointers, at the handshake levels of the
reset scheme and at bit 3 of the channel side's count of ``chan_clk`` edges,
each through a two-flop synchronizer. Configuration words travel in the
FIFO, so they need no crossing of their own.

Each reset is asserted asynchronously and released through its own
synchronizer. Under ``test_mode`` the synchronizers are bypassed so that scan
controls the resets.

A reset of the main side clears the state of the request that it had
raised, so the handshake must keep the main side from taking an acknowledge
that answers a request from before its reset. The request falls with
``rst_n``, and the channel side's synchronizer can still show it high at the
first and second ``chan_clk`` edges after that. The channel side can
therefore raise an acknowledge for it up to the third edge after the fall,
and it lowers it again by the fourth. After that the acknowledge stays low
until the channel side sees a new request.

The main side measures that time with bit 3 of a four-bit count of
``chan_clk`` edges, which changes every eight edges. Its synchronizer resets
to 0 and the wait begins with a 1, so the reset value is never taken. The
main side raises its request only after it has seen the acknowledge low while
the bit changed three times, and it starts again whenever it sees the
acknowledge high. The first change can be an edge from before the wait, but
the second and third come from edges after the request fell, eight edges
apart, so the third is at least the ninth edge after the fall. An
acknowledge raised by the third edge then lasted a whole ``chan_clk`` cycle,
at least two ``clk`` cycles, and has been seen and has restarted the wait.
One taken back by the fourth edge has been low for five ``chan_clk`` cycles
(78 ns at 64 MHz), while the main side's synchronizer shows a change within
three ``clk`` cycles (22 ns). The acknowledge that the main side then sees
rise answers its new request. Both figures rest on ``chan_clk`` running at
most at 64 MHz.

The channel side answers a request by raising its acknowledge, and it writes
the held configuration word and sets ``det_ready`` only at the third
``chan_clk`` edge after that, if its synchronizer still shows the request
high. That sample was taken at the edge after the answer. A request that a
second reset withdrew before the answer therefore gets no beat, and the data
set that the detector starts after the next handshake is filled whole. A
request withdrawn after the answer is a reset in mid-stream: the channel side
sees the request fall within three ``chan_clk`` cycles and drops the beats
accepted until then with their data set.

With both waits, the channel side clears its write pointer only after its
own reset or when it sees the request fall, and then the main side is in
reset or has flushed and does not read. The main side clears its read
pointer only at the end of its wait, when the channel side has left its run
state and cannot enter it again before the new request. So no pointer
changes while the other side reads it, for any timing of either reset. A
channel reset during the main side's wait lowers the acknowledge and resets
the count, and the channel side answers only a request that it sees after
its own reset, so it cannot answer an old one either.

The count adds 4 ``chan_clk`` flops and its synchronizer 2 ``clk`` flops.
The main side's phase register keeps its binary code (the ``fsm_encoding``
attribute stops synthesis from recoding it one-hot), so the main side
gains one ``clk`` flop in all, within the room that the ``clk`` scan chains
have left.

The clock tree is built by the flow's tree builder with leaves of at most
7 sinks, one below the kit's fanout limit of 8, so that the revision B flop
can join any ``clk`` leaf near the scheduler. Buffers of the trunk are at most
600 um apart, which put the registers' mean insertion delay at 2.3 to 2.4 ns
at slow (runs cts-1 and layout-11), against 3.5 ns with the stock distance.

No vertical layer passes over a south macro, so a clock net whose sinks lie
in two south bands (the two tile channels and the strip below the notch) is
routed round by the bands' west end. On layout-19 such a net clocked tile
5's registers 0.9 ns after their neighbours. Each south band therefore has
its own clock root, a buffer at the band's west end that takes every
``clk`` register and clock gate of the band, and the tree builder is given
every clock net by name. Hung from the main tree's leaves, the band trees
ended 0.8 ns late (layout-19f), so each band root is then moved up its
chain of drivers one step at a time, with the arrivals measured again after
each step, and stops where the band's median arrival is nearest the median
of the other registers. On layout-28b's tree the bands then end 0.05 to
0.25 ns after the other registers. Each step hangs the band's wire on a
higher net of the main tree, which raised the registers' median insertion
delay from 2.34 to 2.76 ns at slow.

The SRAM clock pins are clocked 0.5 ns ahead of the registers' mean. At slow
the SRAM's data and write-enable inputs need 0.95 ns of hold and allow
-0.83 ns of setup, and a read takes 5.7 ns to the tile's capture flop, so
an early SRAM clock serves both: a tile register's own clock-to-output
(about 0.45 ns) and the 0.5 ns advance cover the hold, and the merge path
keeps 7.30 - 0.22 + 0.83 - 0.5 - 0.45 = 6.96 ns. The tree builder first
balances the SRAMs through chains of delay buffers, and the flow then puts
each tile's four SRAM clock pins on one buffer of their own in the tile's
channel, hung on the first net up the chain that is at least 0.5 ns ahead
and whose driver stands in the hub or in that channel. The tree builder
groups sinks by distance alone, and on layout-46's tree it put SRAM clock
pins of two south channels on one leaf, whose wire must run round by the
bands' west end: at the global route that leaf took 1.9 ns, and hold at
the SRAM inputs missed by 2.0 ns.

The tree builder copies a clock gate whose loads lie far apart and can
write its tree without the copy's clock pin, so the flow joins each such
pin to its original's clock net as soon as the tree is built.

The constraints are read again once the tree is built, because the port
budgets count from the mean clock arrival at the registers, and only then
is timing repaired. Every stage times the slow corner with the layer
capacitance times 1.12 and the fast corner times 0.88, the sign-off
corners of maximum and minimum RC, and the repair on the routed database
uses the extracted wires at those corners. Run ``make clock-report`` for
the insertion delay and skew at each corner.

Test
----

Scan uses mux-D scan flops, one clock domain a chain, at most 700 flops a
chain, stitched by placement. The first synthesis gave about 10,000 flops on
``clk`` and 1,170 on ``chan_clk``, so 16 chains could not hold the ``clk``
flops within 700 a chain. The block has 20 chains: 18 on ``clk`` and 2 on
``chan_clk`` (``scan_in[19:0]``, ``scan_out[19:0]``). No chain ends on a
synchronizer's first stage. The clock gates take ``scan_en`` on their test
enable.

Each domain's flops are cut in placement order into chains that differ by at
most one flop. With 12,597 ``clk`` flops, 15 chains hold 700 and 3 hold 699,
and only those 3 have room for the revision B flop. The stitcher therefore
makes the chain at the scheduler's flag flops one of the shorter ones
(Revision B). If the ``clk`` flops reach 12,600, no chain has room and the
floorplan check fails.

Floorplan
---------

The outline is an L: a bounding box of 3,327.36 x 2,774.52 um (W = 1.2 H),
whose north-east quarter is notched out for the channel detector. It was
sized at RTL freeze for 48% utilization over the L (cells and macros over
3/4 of the box), from 1,770,212 um2 of standard cells after the tree and
repair (run layout-4) and 1,540,266 um2 of macros, and is fixed since then
(die-area goal 9.24e6 um2). The core is inset by 10.08 um (21 sites) and
11.34 um (3 rows). The notch (x > 1,663.68 um, y > 1,387.26 um) is a
placement and routing blockage on every layer and carries no grid. It belongs
to the chip, which places the channel detector there and fills it to the
kit's density rules. The abstract's obstructions cover the L alone
(``flow/views.tcl``).

The macros stand in eight tiles. A tile is bank b of set 0 and bank b of set
1, turned so that their pin edges face a shared channel that holds the tile's
logic: its pin registers, capture flops, selects, the merge in front of the
data pins, hold cells and ties. The tile's collision window (``sos_win``)
stands in the hub at the channel's mouth: a north-west channel has no room
for it (below), and in the south channels the windows' compares, at the far
end of the grant wire, missed setup by 4.71 ns after placement (run
layout-7c). The SRAM's
pins are Metal2 squares on its long edge (the bottom edge unturned), spread
over the whole 702.83 um, with address and control near the middle. Every
tile net therefore enters the channel at its mouth and never needs to cross a
macro. After the first global placement the tile's cells are put beside
their pins in the channel and held there, every other cell is moved out past
the mouth, and a hard blockage over each channel keeps the hub's cells out
through the second global placement. The blockages then give way to
exclusive regions, which every later legalization keeps. Any other cell
that the second global placement left in a channel is moved out past the
mouth then, and only the buffers, inverters, delay cells and ties that the
flow adds in a channel join its region before each legalization
(``flow/tile_fences.tcl``).

The tiles of the two arms are laid out differently, each so that its channel
opens toward the hub:

===========  ===========  ===========================================  =================
Arm          Banks        Macros and channel                           Mouth faces
===========  ===========  ===========================================  =================
north-west   0 to 3       R90 and MXR90 side by side, channel upright  south, the hub
south        4 to 7       MX below, R0 above, channel level            west, the hub
===========  ===========  ===========================================  =================

In the north-west arm the four tiles stand in a row, flush with the core's
west and top edges (their bottom ends at y = 2,060.35 um), so their mouths
open straight down into the hub. Their
pin edges are upright, and Metal2 reaches the pins at a via to Metal3 on each
pin. The arm's core width is shared by the four channels:

  c_nw = (W/2 - 10.08 - 20 - 3 x 1.92 - 8 x 136.97) / 4, in whole sites

which is 132.96 um, then widened or narrowed by whole sites until every SRAM
pin edge stands at least 1 um clear of the global router's gcell boundaries
(6.3 um from the die's corner; see Pin edges and the gcell grid below). That
gives 133.44 um. The 673 um of the arm below the tiles belong to the hub,
which so covers the south-west quadrant and the lower half of the
north-west one. With the tiles 20 um above the arm's lower edge and the
rows above them blocked, the hub's cells filled 59% of the quadrant after
the tree and repairs, and over 80% in the squares below the mouths, where
the detailed route did not converge (run layout-45).

In the south arm the tiles stand as two columns of two, the west column 20 um
east of the notch line (x = 1,683.68 um) and the east column 1.92 um beyond
it, so the east tiles end at x = 3,091.26 um and leave a strip of about 226 um
at the east edge for ``sos_hd``. The lower tiles stand on the core's south
edge. A tile's MX macro lies below its channel with its pins on its top edge,
and its R0 macro above with its pins on its bottom edge, so Metal2 reaches
every pin along its own direction. The channels are level and run on through
both columns, so the east tile's nets reach the hub through the west tile's
channel. The strip between the upper tiles and the notch holds the FIFO and
the fill, at the notch corner.

Tiles that stand side by side are 1.92 um apart on their sides without pins:
abutted, the macros' n-wells came closer than the kit's 1.8 um (NW.b1). For
the same rule the rows end 2.4 um short of every macro, in both directions.
A 20 um placement halo lies in front of every macro end that faces the hub
or the east strip.

Channel sizes
~~~~~~~~~~~~~

A channel must hold its tile's cells and pass its nets. In the synthesized
netlist of run layout-6 a tile's own cells take about 27,000 um2, its
window's named cells (depth 5) 28,500 um2, and the unnamed gates that serve
only these two about 19,000 um2 more, about 75,000 um2 in all. The tree,
repair and hold cells added 48% to the whole design in run layout-4. A
north-west channel has (133.44 - 2 x 2.4) x 702.83 = 90,412 um2 of sites, so
tile and window would fill 123% of it after growth, and the tile alone 44% to
76%. A south channel has (332.64 - 2 x 2.4) x 702.83 = 230,420 um2, which
tile and window would fill to about 48% after growth, and the tile alone
17% to 30%.

The nets across a mouth follow from the ports of ``sos_bank_tile`` and
``sos_win``: 138 tile inputs (addresses, enables, the fill word and the two
raw write words), 72 read bits used outside (row and column words, the
readout's sign bits), and the window's change for the merge (5 bits a lane, 80
bits). Repair buffers and split
nets are allowed for with a factor of 1.25. So about 365 nets cross each mouth.

=============  ======================  ==========  ==============  ========
Channel        Layers across mouth     Tracks/um   Nets            Use
=============  ======================  ==========  ==============  ========
north-west     Metal2, Metal4 (up)     3.84        365 / 133.44    71%
south, west    Metal3, Metal5 (level)  3.77        730 / 332.64    58%
south, east    Metal3, Metal5 (level)  3.77        365 / 332.64    29%
=============  ======================  ==========  ==============  ========

The project's track grid (``flow/tracks.tcl``, ``flow/global_route_pre.tcl``)
has a Metal2 track every 0.48 um with 15% kept for pin access (1.77 per um),
Metal4 every 0.42 um (2.38), Metal3 every 0.42 um with 30% kept (1.67) and
Metal5 every 0.42 um less its supply stripes (2.10). In a north-west channel
six TopMetal1 stripes cross, each with a column of rail via stacks two cuts
wide that takes about 1.7 um of Metal2 and Metal4, which leaves 3.84 tracks
per um. The west south channel carries both south tiles' nets. The south
channels were sized at 88 rows (332.64 um) to keep the west one near half
full with the windows in the channels; with the windows at the mouths they
have room to spare. The global-route trials of runs layout-7 to layout-9
overflowed far more than these counts predict, because hub cells were
placed in the channels and moved out afterwards (``runs/layout-9.rst``).
With that fixed, run layout-11 counted about 450 to 500 signal nets and 22
to 70 clock nets across each north-west mouth, against the 365 planned
here (``runs/layout-11.rst``): 341 to 367 nets of tile cells alone, where
the ports give 290. At that count the north-west mouths are over 90% full
and overflowed in the global route after the clock tree, so the estimate's
factor of 1.25 does not hold there. Nor does it in the south arm: on
the placed database of run layout-13, 1,073 nets entered the upper south
channel from the hub and 974 the lower one, against about 1,240 level
tracks across a 332.64 um mouth (88 rows). Taller channels were tried:
at 95 and 98 rows (runs layout-17 and layout-15) the strip under the
notch, 108 and 85 um, no longer held the detector FIFO (about 78,000 um2
of cells), which spread east and into the upper channels' open strips;
the fill's paths from it lost about 1.3 ns at placement, and the
overflow over the upper macros stayed, since it comes from nets that join
cells in the upper channel to cells in the strip (about 115 in runs
layout-14 and layout-17), not from the mouth. The channels stay at 88
rows: the two south tile rows take 2 x (2 x 136.97 + 332.64) + 1.92 =
1,215.08 um of the arm's 1,375.92 um core height, and leave 160.84 um below
the notch.

Most of the excess over the ports' count came from the flat synthesis
(Pipeline, above). With each tile mapped as a module, 293 nets
join a tile to the rest, the route trial of run layout-19 left no overflow
in the north-west arm, and its global route stage reached zero overflow
with the tree in (``runs/layout-19.rst``).

Pin edges and the gcell grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router divides the die into gcells of 15 Metal3 tracks (6.3 um)
from its corner, and its ``-grid_origin`` option did not move them in this
version (run layout-14). An SRAM pin reaches 0.5 um into the macro from its
edge. Where a gcell boundary falls across the pin or between it and the
edge, the pin's gcell lies wholly over the macro and has no capacity, and
every pin there counts as overflow on the gcell edge into the channel: in
run layout-14, bank 3's set 0 edge stood 0.11 um past a boundary. The
floorplan keeps each pin's gcell open to the channel by at least 0.5 um
(``flow/pin_gcells.tcl``, checked in ``flow/macros.tcl``); with the widths
above the least is 2.15 um, at bank 4's set 1.

Hauls
~~~~~

The table gives the Manhattan length from each mouth to the unit that it
serves, plus 350 um inside the channel (half the macro's length). The row
port's pin registers stand at the west pins (centre about x = 150, y = 1,350 um),
the column port's at the south pins (about x = 860, y = 150 um), the scheduler
at the junction of the arms (about x = 1,500, y = 1,250 um), the fill at the
notch corner (about x = 1,700, y = 1,300 um) and ``sos_hd``'s read control
and copies 100 um west of the south arm, halfway up (about x = 1,560,
y = 690 um). The hard-decision column gives the haul to the east pins
(about x = 3,200, y = 600 um), which only the 8 sign bits of each tile take.
In the east strip, the readout's control was 1.6 mm from the scheduler and
the fill that it exchanges ``ro_done`` and ``ro_count`` with each cycle, and
that path placed at -3.419 ns (run layout-9).

The scheduler's and the readout's copy registers and the fill's beat
registers (``shift_value_q``, ``shift_enable_q``) are held at those places
through the second global placement (``flow/hub_copies.tcl``). Placed
freely, the beat registers followed the staging words that they load and
stood 1.1 to 2.3 mm from the FIFO's read pointer (runs layout-31 and
layout-36). The staging words of each pair of neighbouring banks take the
set's track count from a copy of their own, which is placed with them. The
copies are shared by pairs so that the 18 clk scan chains stay within 700
flops, one of them within 699 for revision B.

=============  ============  =========  ==========  ===========  ======  ======
Tile           Mouth (um)    Row port   Column      Scheduler    Fill    Hard
                                        port                             decisions
=============  ============  =========  ==========  ===========  ======  ======
0              214, 2,060    1.1 mm     2.9 mm      2.4 mm       2.6 mm  4.8 mm
1              622, 2,060    1.5 mm     2.5 mm      2.0 mm       2.2 mm  4.4 mm
2              1,031, 2,060  1.9 mm     2.4 mm      1.6 mm       1.8 mm  4.0 mm
3              1,440, 2,060  2.4 mm     2.8 mm      1.2 mm       1.4 mm  3.6 mm
4              1,684, 315    2.9 mm     1.3 mm      1.5 mm       1.4 mm  2.2 mm
5              1,684, 923    2.3 mm     1.9 mm      0.9 mm       0.7 mm  2.2 mm
6              2,388, 315    3.6 mm     2.0 mm      2.2 mm       2.0 mm  1.4 mm
7              2,388, 923    3.0 mm     2.7 mm      1.6 mm       1.4 mm  1.5 mm
=============  ============  =========  ==========  ===========  ======  ======

Nearly every haul is over 1 mm, so each runs from a register to a register with at
most one select at one end (see Pipeline). The wire itself is cheap when it is
buffered: ``make wire-delay`` measures, at slow on the platform's wire RC,
0.19 ns/mm on Metal5, 0.24 ns/mm on Metal4 and 0.34 ns/mm on Metal3 with an
sg13g2_buf_16 every 1 mm. A 3 mm haul from a scan flop to a scan flop then
takes 1.6 to 2.1 ns of the 7.30 ns, with 5% derate and 220 ps of uncertainty,
so the budget of each stage goes to its logic, the clock skew and the detours
of the routed wire, which the estimate leaves out.

Pins
~~~~

===========  ==============================================================
Pins         Edge
===========  ==============================================================
``row_*``    west: the read word from 0.1 H up to 70 um below the notch
             line, the handshake pins (valids, readys, ``row_rd_idx``) in the
             next 40 um, and the write-back word from 10 um below the notch
             line up to 60 um below the north-west tiles
``col_*``    south, from x = 40 um up to 140 um short of the notch line,
             the handshake pins at the east 40 um
``clk``,     south, between the column pins and the notch line
``rst_n``
``hd_*``     east, beside the east strip
``det_*``    the notch's two inner edges, near its corner
test         west, below the row pins
===========  ==============================================================

Pins stand at least five tracks apart. Packed at the track pitch, the row
port's 512 data pins took 480 um of the west edge and the cells at the pins
filled 70% to 90% of the squares beside them (run layout-46).

Power
-----

Standard-cell rails run on Metal1, level stripes on Metal5 and upright
stripes on TopMetal1, with the block pins on TopMetal1. TopMetal2 is left to
the chip. The TopMetal1 stripes are 4.0 um wide every 45.36 um. The Metal5 stripes are 2.2 um
wide, one of each net every 37.8 um (10 rows), each centred midway between two
rails so that it stays clear of the rails' via-stack pads (M5.b).

The SRAM's supply pins are Metal4 strips across the macro: VDD! and VSS! over
the periphery, the 47 um next to the pin edge, and VDDARRAY! and VSS! over the
array, the other 83.6 um. The grid reaches them in two ways, one for each
orientation:

=================  =================  ============================================
Orientation        Metal4 pins run    Joined by
=================  =================  ============================================
R0, MX (south)     upright            Metal5 stripes across them, Metal4-Metal5 vias
R90, MXR90 (NW)    level              TopMetal1 stripes across them, via stacks
=================  =================  ============================================

With two stripes of one net at most 35.6 um apart, both the periphery band
and the array band of a south macro lie under at least one stripe of each
net. In the north-west arm the TopMetal1 stripes run on over the macros, and
their via stacks down to Metal4 are kept to two by two cuts so that their pads
leave Metal5 free. The TopMetal1 pitch of 45.36 um and offset of 42.8 um put a
whole stripe of each net over the periphery band of every north-west macro
(at 50.4 um the best offset left 2.67 um, about one via stack). The rail
stacks from TopMetal1 to Metal1 are two cuts wide, to leave the channels'
upright tracks. Each orientation has a macro grid of its own that only
adds these connections. The flow stops after the grid is built if any supply
pin or grid shape is cut off. The south arm's top row ends at the notch
corner, so that no rail runs along the notch's edge without a stripe above
it. The static IR drop must stay within 3% on each rail.

Signals use Metal1 to Metal5. For routing, Metal4, which no cell pin uses,
has upright tracks every 0.42 um, the others every 0.48 um (upright) and
0.42 um (level).

Revision B
----------

The next drive format lengthens the column decoder's pipeline. Revision B adds
one configuration flop for bit 6 (early stall): while it is set, the window rule
uses ``WIN_DEPTH`` - 1. The flop is loaded in the cycle in which the fill takes
the configuration word and acts from the next cycle. The change is an ECO on
the routed revision A database, with macros, clock tree and placement frozen
apart from at most 150 added or moved instances.

The scheduler and the fill's configuration registers stand at the junction of
the arms, in the hub. The ECO's flop and its few gates (about 300 um2) go into
free sites there, which global placement at a density of 0.46 leaves. Revision A keeps, within 100 um of the scheduler's window
rule, at least one ``clk`` leaf net with at most 7 sinks (every leaf has at most
7, see Clocks and resets).

The flop joins the scan chain of a reset flop chosen from the centre of the
scheduler's flag flops (``u_sched.flags_pair_q``, 128 flops around the hub,
which hold the stored occupancy counts). The chosen flop is the one nearest
that centre that is clocked by ``clk``, shares the flag flops' reset tree and
lies in a chain of at most 699 flops. It must lie within
100 um of the centre, measured as the sum of the x and y distances. The
stitcher cuts the chains so that the flop of this kind nearest the centre
in the first global placement is in one of the shorter chains (Test). The
later placement steps move it a little. The floorplan check makes the
same choice on rev A's placed and final databases, and the ECO stops if it
finds no such flop.

The flop is the fill's held bit (``u_fill.early_stall``). A variable depth
would change every comparator of the window rule, 96 of them, so the
scheduler keeps each stored occupancy one above the bank's entries while the
bit is set and compares with ``WIN_DEPTH`` as before. When the bit changes,
all 16 stored counts (eight banks, for both outcomes of the column's accept)
step by one at the edge that loads it, and a swap starts the counts at the
new bit. A stored count then reaches at most ``WIN_DEPTH`` + 1 = 6, which
fits its three bits. Only the inputs of the 48 occupancy flops change, and
the window rule's logic stays as it is. ``doc/revision_b.rst`` describes the
patch, the ECO and their checks.

For the same reason the window rule of revision A already checks a bank only
for a read that can take an entry in it. In revision A the occupancy never
exceeds ``WIN_DEPTH``, so this gives the same readys as a check of every
bank: a bank in which neither read takes an entry holds at most
``WIN_DEPTH`` entries, and a bank in which only the first side takes one has
passed the first side's own check, which raised the ready that reserves it.
With the bit set, a bank can hold ``WIN_DEPTH`` entries against a limit of
``WIN_DEPTH`` - 1, and a check of every bank would then hold back reads that
take no entry there, on both sides at once.
