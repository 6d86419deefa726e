Design review
=============

The plan was reviewed before design work by reading concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row is a
case that failed against the plan, with the fix that the specification now
carries and the test or run that covers it. A second round of cases (R2-1 to
R2-4) came after the interface specification was first drafted. The third
round (R3-1 to R3-9) comes from the reports of the first routed runs
(layout-4 to layout-6), and the fourth (R4-1 to R4-8) from a review of the
revised floorplan and pipeline that worked its cases from the requirements
and the specification alone. The fifth (R5-1 to R5-6) comes from the
placement and global-route runs layout-14 to layout-19, and the sixth (R6-1
to R6-9) from runs layout-19g to layout-37. The seventh (R7-1 to R7-11)
comes from the RTL mends and the routes of layout-42 to layout-45, and the
eighth (R8-1 to R8-3) from the detailed route of layout-45 and the
floorplan trials of layout-46.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Both decoders read word (0, 0) in the first cycle after a swap. Neither
       had read it before, so no entry was taken, and the column's write-back
       overwrote the row's change. The unstalled schedule has about 20 such
       ties a data set.
     - high
     - Two reads of one word in one cycle take one entry with the common v0
       (``doc/interface.rst``, Collision windows).
     - testbench run ``collide``; model test of joint reads
   * - DR-02
     - Bank 1 holds 2 of 3 entries. The row and the column each need one entry
       there in the same cycle. Each fits alone, both together overflow.
     - high
     - Entries of both sides in one cycle are counted together, the row
       reserves first and the column gives way.
     - testbench run ``collide``; ``make test-depth2``; model test
   * - DR-03
     - A side accepts a read and a write-back in one cycle, then 16 write-backs
       hold the port and the read's data come 21 cycles late. Refusing the read
       combinationally misses the port budget by 0.12 ns.
     - high
     - Readys are flops. An accepted read issues at once, an accepted
       write-back waits in a two-entry buffer and issues in a cycle without a
       read.
     - testbench assertion of a 5-cycle latency on every read
   * - DR-04
     - Block (0, 1) without a rotation returns row 7 in slot 0, and its
       write-back lands in the wrong word for 14 of 16 segments.
     - medium
     - The column port rotates by g mod 8 on the read and write-back paths.
     - testbench scoreboard on every segment
   * - DR-05
     - With the occupancy kept in the tiles behind two registers, a second
       take one cycle after the first overflows a depth-2 window. Removing the
       registers sends the loop across 3.3 mm.
     - high
     - The occupancy counts are flops in ``sos_sched``, updated in the cycle of
       the grant. The tiles hold only the entry contents.
     - ``make test-depth2`` (passes); placed timing of the scheduler loop in
       ``runs/place-2.rst`` (-1.74 ns, open)
   * - DR-06
     - At the next format's column latency, 44 column reads are in flight and
       port A idles for want of entries at depth 4.
     - medium
     - The column tracker holds 48 reads. The depth is chosen from the model's
       study in both revisions (``doc/specification.rst``).
     - ``runs/depth_study.rst`` (depth 5 chosen); testbench ``workload``
   * - DR-07
     - The asynchronous FIFO moves a word by one cycle between RTL and netlist
       runs, so a fixed trace fails on the netlist.
     - medium
     - Main-clock ports are exact given the cycle in which the fill completes.
       The testbench takes the swap from the ports and checks it against the
       crossing's bounds.
     - testbench scoreboard; gate-level runs in sign-off (not run yet)
   * - DR-08
     - ``rst_n`` alone at beat 600 resets the beat count in the main domain,
       so every later set spans two real sets.
     - high
     - The beat count and the held configuration live on the channel side,
       reset by ``chan_rst_n`` only. FIFO words carry a start-of-set bit.
     - testbench run ``rst_main``
   * - DR-09
     - ``chan_rst_n`` alone moves the write pointer under a running reader,
       and ``rst_n`` with ``chan_clk`` stopped lets stale beats into the first
       set.
     - high
     - A four-phase handshake between the sides. Pointers change only while
       the other side is not reading, and ``det_ready`` is 0 until the
       handshake completes.
     - testbench runs ``rst_main`` and ``rst_chan``
   * - DR-10
     - The ECO flop placed on the nearest clock leaf can land on ``chan_clk``
       or on a full leaf, and a 700-flop chain can become 701.
     - medium
     - Rev A keeps one ``clk`` leaf of at most 7 sinks and one ``clk`` chain of
       at most 699 flops in the ECO area. The ECO script selects by clock and
       count and stops if none fits.
     - chains of 574 and 575 flops on ``clk`` (``runs/place-2.rst``); the
       clock leaf is open until the clock tree is built
   * - DR-11
     - Eight macros with 20 um halos and four 60 um channels need 1,496 um in
       a 1,396 um arm.
     - high
     - Tile backs abut, halos only at the arm ends, 80 um channels, and the
       floorplan script asserts W/2 >= 1,096 + 4c + 40 um.
     - ``flow/outline.tcl`` stops when W/2 is below the tile row (place-2:
       1,579 um against 1,456 um)
   * - DR-12
     - A 60 um tile channel holding windows, muxes and hold cells is 96% full
       and has too few vertical tracks.
     - high
     - The windows and merge paths sit at the channel mouths. Only per-pin
       registers, hold cells and ties stand in the 80 um channels.
     - placement density of the channels, 11 to 32%, and global-route overflow
       of 15,085, almost all in the tile rows (``runs/place-2.rst``): open
   * - DR-13
     - Scan flops make the standard cells 0.96 to 1.19 mm2, not 0.8 mm2, so
       the outline would run at 51 to 56%.
     - medium
     - The plan carries 1.0 to 1.2 mm2 and the outline is derived from the
       synthesized area.
     - ``runs/place-2.rst``: 1.23 mm2 of cells at placement, 47.2% over the L
   * - DR-14
     - A size ceiling of 64,000 cells lets a netlist of 96,000 pass.
     - medium
     - Not taken. The ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half. The size is held by the outline
       that 48% utilization gives and by the README's cell count.
     - synthesis cell count in ``runs/place-2.rst`` (65,293 without buffers
       and ties)
   * - R2-1
     - ``rst_n`` clears ``det_ready`` asynchronously while the detector samples
       it and the beat count runs on, so alignment can be lost; ``chan_rst_n``
       moves the read pointer under a running fill.
     - high
     - No reset acts on the other domain's flops. The other side's reset
       arrives as a synchronized handshake level, and ``det_ready`` is an
       ordinary ``chan_clk`` flop.
     - testbench runs ``rst_main`` and ``rst_chan``
   * - R2-2
     - Registered readys cannot follow a stall rule that depends on both
       sides' requests in the same cycle.
     - high
     - The readys follow from registered state alone. A raised row ready
       reserves its entries, and an unused reservation passes to the column
       in the next cycle.
     - testbench scoreboard compares the readys every cycle, ``pause`` run's
       hand-over case; Murphi variant ``pipeline_reservation_kept``
   * - R2-3
     - A decoder that pauses 600 cycles lets the other read a word again while
       its entry is still open, and one change is lost.
     - high
     - A read of a word that already has an entry is blocked until the entry
       is freed.
     - testbench run ``pause``; Murphi models with two iterations
   * - R2-4
     - ``chan_rst_n`` clears the held configuration, and a later ``rst_n``
       inserts an illegal word (iteration count 0).
     - medium
     - The held configuration resets to 4 iterations and 16 tracks, reserved
       values are ignored, and the held word is inserted after every
       handshake.
     - testbench run ``rst_chan`` (``chan_rst_n`` then ``rst_n``)
   * - R3-1
     - The placed slow WNS bar (within about 5% of the period) was not met:
       layout-6 was -2.000 ns placed and -1.990 ns after the tree, and detailed
       routing went ahead and ended at -6.363 ns extracted.
     - high
     - Detailed routing starts only with no global-route overflow and setup
       at global route within about -0.2 ns; the hauls are pipelined (R3-3).
     - ``runs/layout-7.rst``: layout-7 stopped at placement and the global-route
       trial, with no detailed routing; ``runs/layout-11.rst``: -0.345 ns
       placed, no detailed routing while the global route overflows
   * - R3-2
     - The south tiles' mouths faced north, but their nets went west, over the
       south macros on Metal5 (4,691 of 4,819 overflows of the trial at
       layout-6's settings in the south half). The north-west tiles stood
       684 um from the hub. R90 pins are reached by wrong-way Metal2 (M2.b
       markers along tile 0's pin edge).
     - high
     - South tiles as MX and R0 pairs with level channels that open west into
       the hub; north-west tiles against the hub (Floorplan).
     - ``make check-floorplan`` (pins facing the channels, arms as planned);
       ``runs/layout-7.rst``; ``runs/layout-10.rst`` (layout-11's trial: no
       overflow in the hub, 4,848 nets over a macro); open: the north-west
       mouths pass 575 to 731 nets each against 551 vertical tracks
       (``runs/layout-11.rst``)
   * - R3-3
     - Tile-hub hauls of 1 to 3 mm carried logic at both ends in one cycle:
       the tile's set and source selects and the port's rotation
       (``row_pick_set_q`` to ``u_row_port.rd_data``), and the merge ahead of
       the tile's data registers.
     - high
     - Port input registers (read latency 6), readout sign bits registered at
       ``sos_hd``, the merge behind the tile's pin registers, replicated
       select registers (Pipeline).
     - testbench and ``make model-xcheck`` at latency 6 pass; placed timing
       in ``runs/layout-7.rst`` is still open
   * - R3-4
     - Placement repair built fanout from sg13g2_buf_1 six levels deep and left
       size-1 gates on long wires; timing-driven placement off (RSZ-2008); 16
       drivers of 32 loads under a fanout limit of 8; reset trees upsized by a
       walk after repair.
     - high
     - Fanout trees of at most 8 loads a level, the reset nets included;
       sg13g2_buf_1 kept out of repair; a 1.5 ns transition limit.
       RSZ-2008 came from the hub copies held on one point: the net of
       ``_123770_/Y`` had 17 loads at one location, so the buffering saw
       wires of no length. The copies now stand in an array, and
       timing-driven placement no longer stops, but its first design repair
       had not ended after 20 minutes, so it stays off (open).
     - ``runs/repair-1.rst`` (-1.236 ns placed against -2.000, no driver
       over 8 loads), ``runs/gpl-1.rst``, ``runs/layout-9.rst``,
       ``runs/layout-10.rst`` (layout-11 placed at -0.345 ns)
   * - R3-5
     - The clk tree has 3.56 ns of mean insertion delay at slow, so 5% OCV
       costs about 0.35 ns; the gated clock of the fill's bank-5 issue
       registers lost its non-default rule (GRT-0273) and read 627 ps of slew
       at typ.
     - medium
     - Clock buffers 600 um apart and clock nets of more than 8 sinks
       split after the tree. The clock nets route at the layers' own width
       (R7-11).
     - ``runs/cts-1.rst`` (register insertion 2.343 ns mean against 3.726);
       ``runs/layout-11.rst`` (12 nets split with 36 buffers; registers
       2.382 ns mean at slow). Open: the global route stage relaxes the rule
       on clock nets where it overflows (GRT-0273)
   * - R3-6
     - Hold missed after routing at 3 SRAM B_DIN pins (slow) and 1 fill
       register (fast); hold repair after global routing stopped (RSZ-0064).
     - medium
     - The merge now stands between the tile's registers and the SRAM's data
       pins, and the SRAMs are clocked 0.5 ns ahead of the registers, so the
       pins' 0.95 ns hold at slow is met without delay cells. Balanced,
       hold repair had put a 1.02 ns delay cell on a merge path's start.
     - ``runs/layout-11.rst``: hold +0.042 ns after the tree's repair (flow
       estimate); open until a routed, extracted database exists
   * - R3-7
     - Detailed routing started over 2,834 overflow and -3.5 ns and left
       1,504 violations, 713 shorts, 96 LVS shorts and DRC markers.
     - high
     - As R3-1: no detailed routing before the global route is clean.
     - ``runs/layout-7.rst``
   * - R3-8
     - Antenna repair was off: 1,316 nets broke the rule.
     - medium
     - Open: the route stage reports antennas, and the route ECO puts
       diodes on the routed nets that break a rule before its own detailed
       route, which has not run on the current RTL (layout-50).
     - open
   * - R3-9
     - ``row_rq_ready`` missed its output budget by 0.027 ns: its flop stood
       away from the west pins.
     - low
     - The handshake pins stand at the hub end of the row and column pin
       ranges (R4-7).
     - open: the pins are placed so (``make check-floorplan``); timing not
       yet measured after the tree
   * - R4-1
     - A north-west channel cannot hold tile and window: about 75,000 um2 of
       cells a tile with its window (layout-6 netlist), 123% of the channel's
       90,075 um2 of sites after 48% growth.
     - high
     - The north-west windows stand in the hub at their channel's mouth. The
       south windows first stood in their 332.64 um channels (48%), where
       their compares missed setup by 4.71 ns (layout-7c), so they stand at
       the mouths too.
     - ``flow/macros.tcl`` (tile cell counts in the floorplan log);
       ``runs/layout-7.rst``
   * - R4-2
     - The north-west mouth's tracks ignored the TopMetal1 rail via stacks:
       about 5 stripes cross each channel, each blocking about 4.6 um of
       Metal2 and Metal4, so the channel is 83% full, not 68%.
     - medium
     - Rail stacks two cuts wide (about 1.7 um each); the table counts them.
     - ``runs/layout-7.rst`` (global-route trial)
   * - R4-3
     - At a TopMetal1 pitch of 50.4 um a north-west macro's 47 um periphery
       band can lie under as little as 0.06 um of a stripe, too little for a
       via stack (the best offset left 2.67 um).
     - medium
     - TopMetal1 pitch 45.36 um, offset 42.8 um: a whole stripe of each net
       over every periphery band.
     - grid check at the floorplan (``flow/pdn_check.tcl``) passes on
       layout-7; IR drop not yet measured (open)
   * - R4-4
     - The empty notch has no shapes on any layer, so a window density rule
       fails there, and the abstract must not block it.
     - medium
     - The notch is the chip's: the chip fills it. The abstract's
       obstructions cover the L alone. Sign-off's main DRC deck found no
       density marker on layout-6.
     - ``runs/layout-6-signoff.txt``; ``make views``
   * - R4-5
     - The platform's own track file puts Metal2 at 0.42 um and Metal3 and
       Metal5 at 0.48 um, which gives fewer level tracks than the table.
     - low
     - Not a fault: the project's track grid (``flow/tracks.tcl``) has Metal3
       and Metal5 at 0.42 um and Metal2 at 0.48 um. The specification now
       names it.
     - ``flow/tracks.tcl``
   * - R4-6
     - The depth study and tracker sizes were set for a read latency of 5;
       rev B had only 73 cycles of margin at depth 5.
     - medium
     - The study is run again at latency 6 for both revisions.
     - ``runs/depth_study.rst``
   * - R4-7
     - The column valid from the far end of its pin range (x = 40 um) to the
       scheduler has 0.85 ns to spare at slow; the window's compares stand at
       the far end of the grant haul.
     - low
     - The handshake pins stand at the hub end of their ranges. The window's
       compares stay behind the grant haul with 3.47 ns to spare; the
       specification says so.
     - open: timing not yet measured after the tree
   * - R4-8
     - The specification's chain length (about 560) and column pin range
       ("140 um short of the notch line") were stale or ambiguous.
     - low
     - Reworded: about 591 flops a chain at depth 5; the range runs from
       x = 40 um up to 140 um short of the notch line.
     - ``doc/specification.rst``
   * - R5-1
     - Bank 3's set 0 pin edge stood 0.11 um past a global-route gcell
       boundary, so its pins' gcells lay wholly over the macro, with no
       capacity; about 200 of the north-west trial overflow (layout-14).
       ``global_route -grid_origin`` did not move the gcells.
     - medium
     - ``flow/pin_gcells.tcl`` measures each pin's gcell beyond its macro
       edge and ``flow/macros.tcl`` stops below 0.5 um (it reads -0.11 um
       on layout-14's floorplan); the north-west channels are one site
       wider (133.44 um), 2.15 um clear at the least.
     - ``runs/layout-18.rst`` (no overflow column at a pin edge)
   * - R5-2
     - Placement repair strung 39 ``sg13g2_buf_2`` repair buffers on the
       fill's rotation paths (4.3 ns, layout-15).
     - medium
     - Chains of four or more repair buffers are taken out and the repair
       runs again (``flow/remove_chains.tcl``).
     - ``runs/layout-15.rst`` (-1.617 to -1.096 ns); layout-18 places at
       -0.208 ns
   * - R5-3
     - The overflow over the south macro rows comes from nets that join the
       upper channel to the strip above it and the two channels to each
       other (about 140 in layout-18), not from the mouths. Taller channels
       squeezed the detector FIFO east and into the channels and cost the
       fill's paths about 1.3 ns; moving the other cells out of the channel
       strips tripled the overflow.
     - high
     - Open. Both changes were tried and not kept.
     - ``runs/layout-15.rst``, ``runs/layout-16.rst``, ``runs/layout-17.rst``
   * - R5-4
     - After the tree, 218 clock nets cross the north-west mouths (9 before
       it), about 55 a mouth where the placed trial had the mouths near
       full; with 15 congestion iterations all 4,180 of the remaining
       overflow lies there (layout-18). With 30 iterations on layout-14's
       tree, 3,638 overflow remained and the detours cost 6.7 ns of setup
       and 4.1 ns of hold.
     - high
     - With R5-5 fixed, 33 to 68 clock nets cross each north-west mouth
       after the tree, but the global route of layout-19 reached zero
       overflow with the tree in. Moving the tree's buffers into the
       channels of their loads after the tree was tried and not kept
       (layout-19b to layout-19d: setup and hold worse at the tree and at
       global route).
     - ``runs/layout-18.rst``, ``runs/layout-14.rst``, ``runs/layout-19.rst``,
       ``runs/layout-20.rst``
   * - R5-5
     - Flat synthesis merged the tiles' read-word selects with the ports'
       rotation, and the floorplan's marking of tile cells took in hub gates:
       721 to 832 signal nets joined each tile to the rest on layout-18's
       placement, against about 290 tile ports, and each north-west mouth
       carried about 620 signal nets. Hub cells that global placement left in
       a channel strip joined the tile's region.
     - high
     - Each tile is mapped as a module and flattened before the netlist is
       written (``flow/synth.tcl``), so 293 nets join a tile to the rest;
       hub cells are moved out of the strips and only flow-added buffers,
       inverters, delay cells and ties join a region.
     - ``runs/layout-19.rst`` (trial overflow 2,339 to 1,144, north-west 502
       to 0; zero overflow at the global route stage)
   * - R5-6
     - On layout-19's tree a branch buffer in the lower south channel drove
       leaf buffers in the upper one across the macro row. Global routing
       took the net round by the west mouth (0.39 pF), and tile 5 missed hold
       by 0.74 ns at the fast corner; the hold repair stopped at -0.281 ns
       (RSZ-0064).
     - high
     - Fixed in part. Each south band has its own clock root at its west
       end and the tree builder is given every clock net
       (``flow/clock_bands.tcl``), so no tree net joins two bands; the band
       roots are moved up their driver chains toward the other registers'
       median. Layout-19g: tree -0.871 ns, global route stage -0.614 ns
       setup and -0.197 ns hold (layout-19: -0.757, -0.281). Moved one
       measured step at a time, the bands end 0.05 to 0.25 ns after the
       others (layout-28b's tree, -0.257 ns), at 0.41 ns more insertion
       delay. Open: its global route stage read -0.791 ns on the first route
       and -0.849 ns after the setup repair; its hold repair did not finish. Moving the tree's
       buffers by pocket (layout-19c, layout-19d, layout-22) and
       ``-balance_levels`` (layout-19e) were not kept.
     - ``runs/layout-19.rst``, ``runs/layout-19g.rst``, ``runs/layout-22.rst``,
       ``runs/layout-28.rst``
   * - R6-1
     - The fill's 1,024 staging flops spread over the hub toward the banks
       that they feed, and the FIFO's read select, the track gather and the
       lane rotation shared one cycle with the wire to the farthest of them:
       -0.819 ns from ``u_fifo.read_bin_q`` and -0.811 ns from
       ``u_fill.set_tracks_q`` on layout-19's tree.
     - high
     - The fill registers the rotated beat and the word enables beside the
       FIFO, and the staging words shift a cycle later (commit 051d2b7). A
       buffer completed in cycle t issues from t + 2. Testbench 7 of 7,
       depth-2 runs and model cross-check pass.
     - ``runs/layout-25.rst`` (no staging word among the failing endpoints)
   * - R6-2
     - Placed by wire length alone, a port's input buffer and first gates can
       go to the hub with the logic that they also feed: layout-25 placed the
       ``hd_ready`` buffer 1.7 mm from its east pin, and the input's paths to
       the output registers beside that pin missed by 1.950 ns. With the
       buffers held, the hard-decision queue's control still stood at the hub
       (-0.960 ns on layout-26's tree).
     - high
     - Every port buffer, and the register that drives each functional
       output, is held beside its pin through the second global placement
       (``flow/port_buffers.tcl``). Layout-26 (buffers only) placed at
       -0.263 ns, TNS -0.5 ns. Holding also the registers that drive the
       scan outputs drew the chains' last registers to the west edge
       (layout-27); scan outputs are left out since.
     - ``runs/layout-25.rst``, ``runs/layout-26.rst``
   * - R6-3
     - The global route stage repaired hold only. On layout-19's global routes
       the setup repair took -0.757 ns to -0.032 ns with about 60 buffers
       (layout-19i), so the stage had left most of its setup miss unrepaired.
       The installed router's incremental mode stopped twice with GRT-0183
       (heap underflow) at the end of that repair on a database read from
       disk, and once with GRT-0229 (edge usage 65535) when the repair ran
       outside an incremental session (layout-19g). Repaired outside one and
       routed again in full, layout-28b went from -0.791 to -0.849 ns.
     - high
     - The stage repairs setup inside an incremental session and routes every
       net again only where the incremental route stops
       (``flow/global_route_post.tcl``). Layout-29 went from -0.791 to
       -0.186 ns and layout-29c to -0.164 ns, and neither incremental route
       stopped.
     - ``runs/layout-19i.rst``, ``runs/layout-19g.rst``,
       ``runs/layout-29.rst``
   * - R6-4
     - The first detailed-route pass of layout-19 (zero global-route overflow)
       left 353,550 violations, 139,373 of them Metal2 shorts and 68,090
       Metal2 spacing, and took 1 h 31 min on 8 threads.
     - high
     - Open. Layout-28's first pass left 339,211 (layout-28d). The global
       route has zero overflow only because it takes every Metal2 and Metal4
       track. With the reserve from ``signoff help closing`` (Metal2 0.65, Metal3 0.5, above
       0.15) the same database overflows by 27,983, at the four north-west
       channels' mouths, at the hub's corner beside the south mouths, and
       over macros and the notch where the router is pushed. The channel
       mouths are too narrow for their nets with pin access left free; the
       fix is in the floorplan and has not been made. Half of Metal2 and
       Metal3 kept back over the hub alone routes with no overflow and cut
       the first pass from 345,241 to 294,348 violations, moving shorts to
       Metal4 and Metal5 (layout-29r); it is not in the flow.
       The hub's rows are 60% full on average, but global placement at a
       target density of 0.70 leaves 16% of the hub empty and 54% of its
       50 um squares over 70% full, and the markers grow with a square's
       density. Placed at 0.52 with the hub reserve set before the first
       route, the first pass left 231,834 violations in 53 min on 8 threads
       (layout-31), and the second pass 123,238, at a cost in setup
       (-0.545 ns at the global route stage's end against -0.167 ns). With
       the north-west tiles 87 rows higher as well (layout-32, a trial
       against the floorplan's rule) the first pass left 186,275. Not in the
       flow, since both miss the stage's setup bar; no detailed route has
       run to its end.
     - ``runs/layout-19r.rst``, ``runs/layout-28d.rst``,
       ``runs/layout-29r.rst``, ``runs/layout-31.rst``
   * - R6-5
     - The global route stage's hold repair stopped with RSZ-0064 after
       about 2,300 iterations on scan inputs behind late gated clocks
       (``u_hd.sign_lanes``, -0.330 ns on layout-29), whose setup slack was
       over 2 ns. Legalizing every cell afterwards moved cells by 1.6 um on
       average and up to 174 um, and setup went from -0.186 to -0.683 ns and
       hold from +0.058 to -0.215 ns (layout-29).
     - high
     - Delay cells at the pin for misses deeper than 0.2 ns before the
       repair and for what it leaves after (``flow/route_repair.tcl``), and
       only new and resized cells are legalized, in the global route stage
       and the routed-database repair.
     - ``runs/layout-29.rst`` (layout-29c), ``runs/layout-33.rst``
   * - R6-6
     - The global route stage's figures and those read back from its
       database disagreed: layout-29c ended at -0.183 ns setup and
       -0.141 ns hold and read back -0.297 ns and +0.036 ns. The stage gave
       every clock net the double-width rule after its last report, and the
       parasitic estimate follows the rule, so the repairs saw clock wires
       of minimum width. Read back with the rule taken off, layout-29c gave
       the stage's own figures.
     - high
     - No net carries a non-default rule after the first global route
       (R7-11), so the repairs see the clock wires that are read back.
       Layout-33, on layout-28b's tree, with the rule set before the
       repairs, ended at -0.167 ns setup and +0.079 ns hold and read back
       the same.
     - ``runs/layout-33.rst``
   * - R6-7
     - On layout-32's database the global router stopped with GRT-0229
       (vertical edge usage 65535 at one gcell beside the south arm's west
       macros) inside the setup repair's second pass, which ended the
       stage. Ending the broken incremental session then stopped the
       program on an assertion, and taking a clock net's rule off with the
       repair's database journal left open stopped it too.
     - medium
     - On such a stop the hook closes the journal, routes every net again
       and repeats the repair once (``repair_inside_route``). On layout-32's
       fourth run the router stopped at the same point, and the stage went
       on that way to -0.411 ns setup and +0.091 ns hold.
     - ``runs/layout-31.rst`` (layout-32)
   * - R6-8
     - At placement density 0.52 the global route stage ended at -0.545 ns
       (layout-31): the scheduler's next readys started at a copy of the
       registered column accept, spent 1.0 ns in its fanout buffers,
       selected the flags of both outcomes, ran through the window rule and
       two mux4 ranks, and ended 1.2 mm away at the port register, which
       the picks also read. The fill's control spread over the south half:
       ``u_fill.head_q`` (271 loads) to ``fill_done`` placed at -8.586 ns
       (layout-34), and the beat registers stood 1.1 to 2.3 mm from the
       FIFO's read pointer (-6.620 ns, layout-36).
     - high
     - The readys are computed from both registered flag sets and picked by
       the accept after the window rule; the scheduler reads its own copies
       of the ready registers, and keep stops synthesis from merging the
       port registers into them. Each pair of neighbouring fill banks
       selects its staging words with its own copy of the queue head and
       phase, and takes the track count from a copy of its own; the beat registers are held beside the
       FIFO through the second global placement. Function unchanged (bench,
       depth-2 runs, model cross-check).
     - ``runs/layout-34.rst`` (layout-34 to layout-37)
   * - R6-9
     - A detailed route takes longer than one run of the flow (layout-31:
       four passes in 2 h 36 min on 10 threads, 62,033 violations left),
       and ``detailed_route`` keeps nothing between passes, so a stopped
       route starts again from the global route.
     - medium
     - ``flow/detail_route_steps.tcl`` runs the passes one at a time, saves
       the route at a deadline and goes on from it in the next run, with
       one pass over every net to restore the violation markers. Stock
       passes 1 and 2 are replaced by one pass over every net with eight
       maze rounds and the marker cost.
     - ``runs/route-steps-1.rst``
   * - R7-1
     - In rev B, an early-stall bit set during a decode stopped both sweeps
       for good. The patch steps every stored occupancy up by one when the
       bit loads, so a bank that holds ``WIN_DEPTH`` entries reads one more,
       and the window rule compared every bank, also those in which the
       read takes no entry. With the column paused after position 5 and
       every bank holding five row entries, no read of either side was
       accepted again (80 of 512 row reads, 6 of 512 column reads; 32 and 3
       at depth 2).
     - high
     - The rule checks a bank only for a read that can take an entry in
       it, in the interface specification, the RTL (rev A's scheduler, so
       the patch still changes only the occupancy registers) and the
       reference model. In rev A no bank exceeds the limit, so the readys
       are unchanged there. The Progress argument covers a change of the
       bit in any cycle, and the Murphi rev B run lets the bit change in
       any cycle (one iteration only, within five minutes).
     - ``early_raise`` at depths 5 and 2 (``make eco-bench``,
       ``make eco-depth2``); Murphi ``pipeline_rev_b`` and
       ``pipeline_rev_b_every_bank`` (the old rule, which must fail)
   * - R7-2
     - A second ``rst_n`` while the first reset's handshake ended let the
       main side take the acknowledge of a request that the reset had cut
       short. The channel side then cleared its write pointer under the
       running reader, the handshake repeated, and the next data set, whose
       1,024 beats ``det_ready`` had accepted, was never decoded (340 of 540
       trials over the second pulse's offset and length; 48 of 990 after a
       channel reset).
     - high
     - After a reset or flush the main side keeps its request low until it
       has seen the acknowledge low while a ``chan_clk`` count's bit 3
       changed three times, and clears its read pointer only then. The
       channel side answers with its acknowledge but writes the held word
       and opens ``det_ready`` only if the request is still high three
       edges later. The argument is in the specification (Clocks and
       resets).
     - ``rst_twice_a``, ``rst_twice_b``, ``rst_chan_main`` and the
       ``det_ready`` watch in every run
   * - R7-3
     - The rev B ECO put its flop into the chain of the nearest flop and
       stopped when that chain held 700, while 15 of the 18 ``clk`` chains
       held 700. The floorplan check asked only for one chain of at most
       699 anywhere, so it passed a floorplan on which ``make eco`` stops.
     - medium
     - The ECO and the floorplan check choose the chain with the same code
       (``flow/scan_room.tcl``): the nearest reset flop on ``clk`` and on
       the flag flops' reset tree, in a chain of at most 699, within 100 um
       of the flag flops' centre. The stitcher makes the chain nearest that
       centre one of the shorter chains.
     - ``make check-floorplan`` in CI; ``make check-floorplan-fails``
       (a copy whose chains have room only far away must fail)
   * - R7-4
     - Neither ``make signoff`` nor CI applied the rev B patch or ran rev
       B's testbench, so the patch could stop applying unseen.
     - medium
     - ``make ci`` applies the patch without fuzz and runs
       ``signoff run signoff/sos_eco.toml --only lock,design,bench``;
       ``make signoff`` builds and checks both revisions.
     - CI (``eco-src``, ``eco-signoff`` steps)
   * - R7-5
     - Rev B's testbench took a new early-stall bit at the latest at the
       next swap, and the model comparison loaded the bit from the
       testbench's own trace, so a design that applied the bit late passed
       both.
     - medium
     - The testbench and the model comparison derive the bit from the
       stream's configuration words and hold the readys to it from cycle
       w + 4 exactly, w being the ``clk`` cycle of the word's write into the
       FIFO (the simulated synchronizers resolve at once).
     - ``make eco-late-demo`` (the bit one cycle late must fail both)
   * - R7-6
     - Layout-40's and layout-41's first global route overflowed by 1,404
       in the 400 um west of the hub's top, where half of Metal2 and Metal3
       was kept back up to 37 um below the north-west channel mouths.
     - medium
     - The hub's reserve ends 250 um below the north-west macros. The same
       tree then routed with no overflow and 7% less wire.
     - ``runs/layout-41.rst``
   * - R7-7
     - On layout-42 the global router's incremental session stopped in the
       setup repair with an edge usage of 65535, at gcell (78, 204) and,
       after a full route, again at (216, 173), in every try, which ended
       the stage. The hold repair then worked for over 740 iterations on
       one scan input (-0.171 ns) without inserting a cell, and
       ``-max_iterations`` did not bound it.
     - high
     - A second stop keeps the repair's cells, legalizes them and routes
       every net again. Hold misses under 0.05 ns with 1.5 ns of setup
       slack get a delay cell at the pin before ``repair_timing``, which
       then works only on misses under zero. The stage ends at -0.387 ns
       and +0.023 ns in 22 minutes. The router's stops are not traced, and
       the setup repair ends early because of them.
     - ``runs/layout-42.rst``
   * - R7-8
     - The tree builder copies clock gates whose loads lie far apart, and
       wrote some trees without the copy's clock pin, so 32 registers of
       layout-42 (and 120 of layout-43) had no clock. The floorplan check
       showed it as unconstrained endpoints and chains on an unknown
       clock.
     - high
     - The tree stage joins each copy's open clock pin to its original's
       clock net as soon as the tree is built, and the route ECO does the
       same on a database made before.
     - ``runs/layout-42s.rst``; the floorplan check's constraint and chain
       rules
   * - R7-9
     - Fanout-tree and clock-split buffers gave their output nets their
       own names (9,459 on layout-42). Yosys cannot read that netlist, so
       sign-off's logic, crossing, power and drop checks stopped, and
       OpenSTA left those nets without parasitics when it read the flow's
       SPEF.
     - high
     - The nets take the suffix ``_out``; the route ECO renames clashing
       nets on a database made before.
     - partial sign-off run layout-42s (rtl, equiv, structure, crossings,
       power and ir pass)
   * - R7-10
     - The flow repaired a slow corner with nominal wire capacitance, and
       the route ECO repaired on global routes, while sign-off times the
       slow corner with the extracted capacitance times 1.12. On
       layout-42's first pass the global routes read -1.023 ns and
       -0.713 ns hold, sign-off -1.681 ns and -0.246 ns.
     - high
     - Every stage scales the layer capacitance by 1.12 at slow and 0.88
       at fast, and the route ECO extracts the routed wires at those
       corners with the LEF's cut resistances, reading the constraints
       after the parasitics. It then read -1.691 ns and -0.246 ns.
       Sizing alone reached -1.229 ns, so the finished route is not
       expected to close by the route ECO alone.
     - ``runs/layout-42s.rst``
   * - R7-11
     - The detailed router does not read back a net with a non-default
       rule. Layout-43's first-pass save, read and written again with no
       routing, lost a short Metal2 segment on 16 clock nets (12 open nets
       at sign-off); the router held every segment at the layer's width
       and wrote each at the rule's width, so layout-42's continued route
       put other nets beside wide clock wires (1,750 LVS shorts).
     - high
     - No net keeps a non-default rule: the global route stage sets none
       and the route ECO puts none back. Without the double-width rule the
       global route stage of layout-44g needed 1,462 hold delay cells
       against 349 and ended at -0.023 ns hold.
     - ``runs/readback-1.rst``, ``runs/layout-44g.rst``; sign-off of
       layout-48's continued route (layout-48t): no open net, but the
       first pass's faults in the north-west tiles stay uncounted, and
       clock slew misses on 6 pins at typ
   * - R8-1
     - The hub was too dense for the detailed router. With the north-west
       tiles 20 um above the arm's lower edge and the rows above them
       blocked, the hub's cells filled 40% of it at global placement and
       59% after the tree and repairs, over 80% in the squares below the
       north-west mouths and at the south mouths. Layout-45's route left
       106,349 violations after its second pass, at least 20,040 of them
       in the 500 um square at the hub's north-west corner, where the
       global route had no overflow.
     - high
     - The north-west tiles stand at the core's top edge, so the 673 um of
       the arm below them join the hub, and global placement runs at a
       density of 0.46 (Floorplan).
     - ``runs/layout-45.rst``, ``runs/layout-46.rst``,
       ``runs/layout-47.rst`` (first pass 89,354 against 124,549); ``make
       check-floorplan`` (north-west tiles at the top edge);
       ``runs/layout-48.rst``: continued from its first-pass save, the
       router counted 85 after pass 24, but sign-off's routing check finds
       23,041 faults, most in the north-west tiles; open
   * - R8-2
     - The tree builder put SRAM clock pins of two south channels on one
       leaf. No vertical layer crosses a south macro, so the leaf's wire
       ran round by the bands' west end: on layout-46's tree it took 1.9 ns
       at the global route, and hold at the SRAM inputs missed by 2.0 ns.
     - high
     - Each tile's four SRAM clock pins get one buffer of their own in the
       tile's channel, hung on a net whose driver stands in the hub or in
       that channel (Clocks).
     - ``runs/layout-46.rst``, ``runs/layout-47.rst``
   * - R8-3
     - The pin placer packed each 256-bit port word at the track pitch into
       the end of its range nearest its cells: the row port's 512 data pins
       stood in 480 um of the west edge, and the cells at the pins filled
       70% to 90% of the squares beside them.
     - medium
     - Pins stand at least five tracks apart, and the row port's write-back
       word has its own range above the handshake pins (Pins).
     - ``runs/layout-46.rst``, ``runs/layout-47.rst``
