# Siquijor-SOS

Siquijor-SOS is the soft-output store of a tape-drive read channel's iterative
product-code decoder. It holds a 128 x 128 data set of 4-bit soft values in one
of two sets of eight two-port 256 x 32 SRAMs, serves a row decoder and a column
decoder that sweep the set at the same time, merges their write-backs where
they collide, fills the other set from the detector stream through an
asynchronous FIFO, and sends the hard decisions of each finished set. It is
built for IHP SG13G2 at 137 MHz (7.30 ns) in an L-shaped outline.

![Route after pass 1, run layout-45](runs/layout-45-route.png)

Layout-45 (RTL of commit c05b18f, flow of commit 1920211) after
detailed-route pass 1 (picture by `save_image` on the saved route): the L
with its notch at the north-east, four tiles of two SRAMs in each arm with
each tile's logic in the channel between its macros, row pins on the west
edge, column pins on the south edge, hard decisions on the east edge and
the detector pins at the notch corner. The supply grid covers most of the
view. The route is not finished: the router counts 106,349 violations.

## Targets and results

Nothing below is signed off. No detailed route of the current RTL has run
to its end. Layout-45, the first layout without non-default rules, ends
its global route stage at -0.125 ns setup (TNS -0.2 ns) and -0.030 ns
hold with no overflow; its detailed route left 124,549 violations after
pass 0 and 106,349 after pass 1, mostly shorts and spacing faults in the
hub's north-west corner, the hub's east side and the north-west arm's
channels, and its save reads back unchanged (`runs/layout-45.rst`). The latest whole `signoff run` of the current RTL is on
layout-42's saved route after detailed-route pass 20, without the route
ECO, with the configuration of commit 28f4025 (run layout-42e,
`runs/layout-42e.rst`, `runs/layout-42e-signoff.txt`). That route reads
back from disk with 1,157 open nets where its router had counted 284
violations, so its DRC, LVS and routing figures are those of the damaged
copy. Earlier figures come from a partial run on layout-42's first pass
(layout-42s) and from layout-6's whole run on the RTL before its
pipelining (`runs/layout-6-signoff.txt`, `runs/signoff.csv`).

The current flow places the hub at a density of 0.52 and keeps half of
Metal2 and Metal3 back over the hub for the global route, which cut the
detailed router's first pass from 345,241 to 231,834 violations (layout-31,
`runs/layout-31.rst`); the reserve now ends 250 um below the north-west
macros, since up to 37 um below them it made layout-40's and layout-41's
first global route overflow by 1,404 (`runs/layout-41.rst`). Layout-42 is
the first layout of the mended RTL (commit 391d103): it places at
+0.080 ns, ends its tree at -0.451 ns (hold +0.030 ns), and its first
global route has no overflow (15.44 m of wire) and reads -1.053 ns before
repair. The global router's incremental session stops in the setup repair
with an edge usage of 65535 at the same gcell in every try, and a second
session stops too, so the stage keeps the repair's cells and routes every
net again: -0.383 ns (TNS -2.0 ns) after the setup repair, the worst path
from the fill's interlock below the notch to `u_fill.fill_done` beside the
scheduler, 2.4 mm away. With a delay cell at the pin of every hold miss first, the stage ends at -0.387 ns (TNS -2.0 ns) and +0.023 ns hold with no overflow, in 22 minutes (`runs/layout-42.rst`). The detailed route
runs one pass at a time and can be saved and continued across runs
(`flow/detail_route_steps.tcl`, `runs/route-steps-1.rst`); through make on
layout-39's global route its first pass left 239,348 violations (36 min on
10 threads), and on layout-42's 269,045 (38.7 min on 14 threads), where
the run saved its route; no later pass of the current RTL has run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 7.30 ns, setup slack >= 0 | routed: WNS -6.363 ns (sign-off, 5,572 endpoints; -0.662 ns at typ). Current flow (flow estimates, open): layout-28 -0.270 ns placed (TNS -1.2 ns); layout-28b -0.257 ns after the tree's repair; layout-29c -0.183 ns (TNS -2.9 ns) at the global route stage's end, -0.297 ns read back (the clock rule set after the repairs, R6-6); layout-33 -0.167 ns (TNS -0.2 ns) at the stage's end and read back; layout-31 (density 0.52) -0.545 ns; at density 0.52 with the reworked RTL, layout-39 -0.777 ns placed (TNS -2.7 ns), -0.831 ns after the tree, -1.123 ns (TNS -3.5 ns) at the global route stage's end, and layout-37 -0.190 ns after the stage's setup repair but -0.967 ns at its end; layout-40 -0.164 ns placed (TNS -0.4 ns), -0.414 ns after the tree, first global route with 1,404 overflow (stopped); mended RTL: layout-42 +0.080 ns placed, -0.451 ns after the tree, -0.387 ns (TNS -2.0 ns) at the global route stage's end; sign-off on its first detailed-route pass -1.681 ns (797 endpoints, TNS -332 ns), -1.229 ns after the route ECO's sizing (trial, its changes not routed); sign-off after pass 20 -1.607 ns (761 endpoints, TNS -322.5 ns), -0.352 ns (TNS -1.8 ns) after the route ECO's sizing (not routed); layout-43, with the capacitance at sign-off's slow corner in every stage: -0.170 ns placed, -0.902 ns after the tree, -0.047 ns (TNS -0.1 ns) at the global route stage's end; layout-45 (no non-default rule): -0.902 ns after the tree, -0.125 ns (TNS -0.2 ns) at the global route stage's end | layout-6; layout-28, layout-28b (commit 1284095), layout-29c (commit 18bf943), layout-33 (commit b1df5f2), layout-31; layout-37, layout-39 (`runs/layout-34.rst`); layout-42 (commit 0059d3e), layout-42s (commits b5511cf, a452a98), layout-43 (commit a452a98), layout-42e (commits 28f4025, 77f9bd9), layout-45 (commit 1920211) |
| Channel clock | 15.625 ns | worst slack +7.97 ns after placement | place-2 |
| Hold at slow and fast | >= 0 | -0.056 ns slow (3 SRAM inputs), -0.030 ns fast (1 endpoint), routed and extracted (open). Current flow: +0.034 ns after layout-28b's tree repair; +0.079 ns fast, +0.144 ns slow at the end of layout-33's global route stage and read back (margin 0.10 ns not kept; open); layout-37 +0.065 ns after 814 delay cells at the south arm's top SRAM inputs, layout-39 +0.069 ns; layout-42 +0.030 ns after the tree, +0.023 ns at the global route stage's end after 494 delay cells; sign-off on its first detailed-route pass -0.246 ns fast (338 endpoints), -0.008 ns after the route ECO's 630 delay cells (trial); after pass 20 -0.007 ns fast (2 endpoints), +0.052 ns after 76 delay cells (not routed); layout-45 (no non-default rule) -0.030 ns at the global route stage's end after 2,064 delay cells (19 endpoints without setup room) | layout-6; layout-28b, layout-33; layout-37, layout-39; layout-42, layout-42s, layout-42e, layout-45 |
| Clock tree | fanout <= 8, one clk leaf of <= 7 sinks for rev B | every leaf <= 7 sinks; sign-off's clock checks pass on layout-42's route after pass 20 (layout-42e); the port skew (0.79 ns) and clock slew (677 ps) of its first-pass snapshot came from a joined clock net without wires (layout-42s). Current flow (`make clock-report`, placement parasitics, slow): clk registers 2.382 ns mean, 1.142 ns spread; SRAMs 1.988 ns mean, clocked 0.5 ns ahead by plan; clock nets over 8 sinks split after the tree | layout-11, layout-42s, layout-42e |
| Throughput, 4 iterations | `set_cycles` <= 2,191, both decoders requesting in every cycle and writing back each codeword 8 cycles (row and column) after its last read data | 2,053 (rev A), 2,123 (rev B, early stall set, 24-cycle column latency); in rev B a row latency of 0 or 12 cycles gives 2,449 and 2,296 (other decoder timing can take longer), RTL benches of commit b5a8c22 (rev B 2,118 on layout-6's RTL) | bench workload, early_stall |
| Read latency | at most 6 cycles | 6 cycles, asserted on every read (5 before the pipelining) | bench, all runs |
| Window depth | 2 to 6 | 5 (rev A 2,053, rev B 2,123 cycles in the model at latency 6) | `runs/depth_study.rst` |
| Size | about 32,000 instances (estimate); ceiling 64,000 | 68,808 cells without buffers and ties after synthesis, 13,627 flops (tiles mapped as modules) | layout-19 synthesis |
| Standard-cell area | | 1,823,927 um2 after synthesis with buffers (pipelined RTL); 1.812e6 um2 routed (layout-6) | layout-7, layout-6 |
| Macro area | >= 1.54 mm2 | 1,540,266 um2 (16 macros) | layout-4 |
| Outline | L, box 1.2:1, north-east quarter notched; die area <= 9.24e6 um2 | 3327.36 x 2774.52 um (1.199:1, 9.232e6 um2), fixed; utilization over the L 52.6% after layout-45's global route stage (target 48%, the floorplan check's band 40% to 50%; open) | all runs since ddcdbd9; layout-45 |
| Scan chains | <= 700 flops, one domain a chain; for rev B a clk chain <= 699 with a flop within 100 um of the scheduler's flag flops | 18 clk chains of 699 and 700, 2 chan_clk chains of 585; the rev B chain (7) holds 699, its flop 80.8 um from the flag flops' centre (CI placement of commit 0a80c7e); `make scan-shift` passes on layout-6's final netlist | CI of 0a80c7e; layout-6 |
| Global route | no overflow | routed base: 2,834 (layout-6). Current flow: 0 with every Metal2 and Metal4 track given to the global router (layout-29c, layout-33); 0 with half of Metal2 and Metal3 kept back in the hub and placement density 0.52 (layout-31, trial); 27,983 with the reserve for pin access from `signoff help closing` (Metal2 0.65, Metal3 0.5, above 0.15) on layout-28's database, at the tile channels' mouths (open, R6-4); 1,404 on layout-40's and layout-41's first route with the hub reserve up to 37 um below the north-west macros; 0 with it ended 250 um below them (layout-41's tree, trial) and at the end of layout-42's stage | layout-6; layout-29c, layout-28d; layout-40, layout-41, layout-42 |
| Detailed route, first pass | | 339,211 violations, 136,845 of them Metal2 shorts, 1 h 20 min on 8 threads (layout-28's global route); 345,241 on layout-29c's (1 h 51 min, 7 threads), 294,348 with Metal2 and Metal3 half kept back in the hub (1 h 31 min); 231,834 with that and placement density 0.52, then 123,238 after the second pass (53 and 35 min on 8 and 10 threads; trial); 239,348 on layout-39 through the pass-by-pass script (36 min on 10 threads); layout-42 269,045, then 1,139 after the restart pass over every net and 284 after pass 20 (saved, not finished; continued from its read-back first-pass save, it has 1,157 open nets, layout-42e); layout-43 273,393 (5 threads), then 1,173 after its restart pass (2 h 3 min on 12 threads, stopped); open | layout-28d, layout-29n, layout-29r, layout-31, layout-39r, layout-42, layout-43, layout-42e |
| Nets over a macro | none needed | 5,210 in the trial of layout-19 (5,389 in layout-18's); 5,946 in layout-6's | layout-19, layout-6 |
| Coverage | 90% of lines and branches | 99.6% of lines (839 of 842) and 99.7% of branches (375 of 376); the miss is the main handshake's default branch for the two phase codes that the request never holds | CI by hand of 8647971 and 0059d3e |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; survivors 9 (`u_fifo.main_phase_q` without reset, argued equivalent at the ports), 109 and 113 (all listed in `doc/verification.rst`) | CI by hand of 0059d3e |
| Static IR drop | <= 3% per rail | sign-off's static drop passes (layout-6, layout-42's first-pass route and its route after pass 20); the flow's own analysis gives 2.35% on VDD and 2.11% on VSS (layout-6) | layout-6, layout-42s, layout-42e |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; 1,504 router violations left (open) | layout-6 |
| Power, workload at 137 MHz | | 169.70 mW (sign-off power, extracted, layout-6); 175.39 mW on layout-42's first-pass route, 171.4 mW after pass 20 | layout-6, layout-42s, layout-42e |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | rev A's from `make views` of layout-6, each corner in its own session; rev B's target `make views-eco` waits for the ECO's final database | layout-6 |

## RTL freeze

The RTL was frozen at commit 71b8e9b. Any later RTL change needs a reason from
a report, a review or a failing test, named in its commit. Commits 49ea693,
799173a and 6ba33fa (runs layout-1 to layout-4) change no function. The
pipelining of the long wires follows the sign-off run of layout-6 (worst
paths `g_tile[4].u_tile.row_pick_set_q` to `u_row_port.rd_data[84]` at
-6.363 ns and `g_win[6].u_win.g_entry[2].row_match_q` to
`g_tile[6].u_tile.a_din[8]` at -5.465 ns): commit 9b039fd registers the read
words at each port's input and the sign bits at `sos_hd`, so the read
latency goes from 5 to 6 cycles, the requirement's limit; commit 54365dc
copies the tiles' read selects; commit f8dd8fa registers every tile input
as it arrives and moves the role selects, address arithmetic and the merge
(new `sos_merge`) behind those registers; commit 9e5e2c1 gives each tile its
own copy of the grants. The interface specification, the reference model and
the testbench follow the new latency (commits e8fafba, b10c0a0). The
outline, 3327.36 x 2774.52 um, joined the limits as the die-area goal and is
fixed in `flow/outline.tcl`.

## What is closed and what is open

Closed:

* The interface specification (`doc/interface.rst`), the plan
  (`doc/specification.rst`) and the review table (`doc/design_review.rst`:
  DR-01 to DR-14, R2-1 to R2-4, the routed runs' findings R3-1 to R3-9 and
  the review of the revised floorplan and pipeline R4-1 to R4-8; the
  placement and global-route findings R5-1 to R5-6 and R6-1 to R6-9, of
  which R5-3, R5-4, R5-6, R6-4 and R6-8 are open and R6-5 and R6-9 in
  part; the findings of the two RTL mends, rev B's build path, the hub
  reserve and the global route stage's repairs, R7-1 to R7-7, of which
  R7-7 is open in part; the findings on layout-42's first detailed-route
  pass, R7-8 to R7-10, of which R7-10 is open in part).
* The Murphi models pass at depths 1 and 2 and in rev B (`runs/model-1.rst`).
  Their pipeline model has a read latency of 1 that stands in for the
  block's and was not changed with it.
* The RTL passes all ten testbench runs and the runs at depth 2, and
  agrees with the reference model in every cycle (`make model-xcheck`: 10
  runs, 178,974 cycles, 2,321,350 outputs, CI by hand of commit 8647971).
  Rev B passes its twelve runs, its depth-2 runs and its model comparison
  (`make eco-bench`, `make eco-depth2`, `make eco-model-xcheck`). Every SRAM pin saw the same values in
  the same cycles before and after commit f8dd8fa, over all seven runs.
  Coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20
  (RTL of commit 9e5e2c1); on the reworked scheduler (commit 9a1ebc9) 30 of
  30 and 18 of 20 with the testbench of commit 38e7c29
  (`doc/verification.rst`).
* The floorplan is laid out from the data flow (`doc/specification.rst`,
  Floorplan): south tiles as MX and R0 pairs whose level channels open west
  into the hub, so Metal2 reaches every south pin along its own direction
  and no tile net needs to cross a macro; north-west tiles against the hub;
  channels, hauls, tracks and the grid for each orientation derived and
  reviewed. `make check-floorplan` holds it and fails on
  `tests/cases/bad_floorplan.tcl`; the grid check passes at its floorplan;
  `signoff run --early` passes on its global placement (layout-7c).
* Placement repair builds fanout trees of at most 8 loads a level, keeps
  sg13g2_buf_1 out, and builds the reset nets as trees (`runs/repair-1.rst`:
  -1.236 ns placed on layout-6's netlist against -2.000, no driver over 8
  loads). The tree's buffers stand 600 um apart (`runs/cts-1.rst`), and the
  clock nets route at the layers' own width (`runs/readback-1.rst`).
* The tile cells stay in their channels and the hub's cells stay out of
  them through placement (`flow/tile_fences.tcl`, `runs/layout-9.rst`,
  `runs/layout-10.rst`): layout-11 places at -0.345 ns (TNS -39.2 ns) and
  its global-route trial overflows by 6,725, against -3.419 ns and 297,821
  for the same netlist and floorplan before (layout-9). Timing-driven
  placement's RSZ-2008 is traced to hub copies held on one point.
* Every SRAM pin's global-route gcell is open to its channel by at least
  0.5 um (`flow/pin_gcells.tcl`; the floorplan stops otherwise, and read
  -0.11 um on layout-14's floorplan), and placement repair takes out chains
  of four or more repair buffers and repairs again (layout-15's placement:
  -1.617 to -1.096 ns). Run layout-18 places at -0.208 ns
  (`runs/layout-18.rst`).
* Each bank tile is mapped by synthesis as a module of its own and
  flattened before the netlist is written, so 293 nets join a tile to the
  rest (721 to 832 before), and hub cells that global placement leaves in a
  channel strip are moved out past the mouth (`runs/layout-19.rst`, R5-5).
  The north-west arm's trial overflow went from 502 to 0, and the global
  route stage ends with no overflow with the tree in. The synthesized
  netlist passes sign-off's gate-level simulation in all seven runs.
* The clock tree stage hangs the SRAM clock pins 0.5 ns ahead of the
  registers, splits clock nets of more than 8 sinks, and legalizes the
  tree's buffers (`runs/layout-11.rst`). Each south band has its own clock
  root, so no tree net joins two bands across a macro row (R5-6 in part,
  `runs/layout-19g.rst`).
* The fill registers each rotated beat before the 1,024 staging flops
  (commit 051d2b7, R6-1): no staging word is among the failing endpoints
  since (`runs/layout-25.rst`). Testbench 7 of 7 and 8 of 8 with the rev B
  patch, depth-2 runs and `make model-xcheck` pass.
* Every port buffer, and the register that drives each functional output,
  is held beside its pin through the second global placement (R6-2,
  `runs/layout-26.rst`); layout-28 places at -0.270 ns, TNS -1.2 ns.
* The global route stage repairs setup inside an incremental global route
  and routes every net again only where that route stops (R6-3): layout-29
  went from -0.791 to -0.186 ns there, layout-29c to -0.164 ns, and
  neither incremental route stopped (`runs/layout-29.rst`). After each
  repair only the new and resized cells are legalized, and hold misses that
  `repair_timing` leaves get delay cells at their pins (R6-5,
  `flow/route_repair.tcl`, also used by `make route-eco`).
* Where the global router stops inside a repair,
  the stage routes every net again and repeats the repair (R6-7; layout-32
  went on past GRT-0229 that way).
* The scheduler's next readys are picked by the registered column accept
  after the window rule, and the scheduler reads its own copies of the
  ready registers; each pair of the fill's banks has its own copies of the
  queue head, phase and track count, its interlock limit is registered a cycle
  ahead, and its beat registers are held beside the FIFO (R6-8,
  `runs/layout-34.rst`). Placed at density 0.52, the ready registers went
  from about -1.1 ns (layout-31) to +0.064 ns and +0.138 ns (layout-38),
  and the whole design from -0.948 ns to -0.777 ns (layout-39). Function
  unchanged: bench 7 of 7, depth-2 runs and `make model-xcheck` pass.
* The window rule checks a bank only for a read that can take an entry in
  it (R7-1), in the interface specification, the RTL and the reference
  model, so an early-stall bit set during a decode no longer stops both
  sweeps. Rev B's run `early_raise` failed at depths 5 and 2 before the
  change (80 of 512 row reads, 6 of 512 column reads) and passes after
  it; rev A's readys are unchanged. The Progress argument covers a change
  of the bit in any cycle, and the Murphi rev B run lets the bit change in
  any cycle (one iteration, so it leaves out a read that waits on a word
  with an entry).
* The FIFO's reset handshake takes no stale acknowledge (R7-2): after a
  reset or flush the main side waits with its request low until the
  acknowledge has stayed low over three changes of a `chan_clk` count
  bit, and the channel side opens `det_ready` only for a request still
  high three edges after its answer. The runs `rst_twice_a`, `rst_twice_b`
  and `rst_chan_main` and the `det_ready` watch failed before the change
  and pass after it.
* Rev B's build path (R7-3, R7-4, R7-5): the ECO and the floorplan check
  choose the ECO flop's scan chain with the same code (chain 7, 699 flops,
  on layout-42's placement), `make ci` applies the patch and runs
  `signoff run signoff/sos_eco.toml --only lock,design,bench`,
  `make signoff` builds and checks both revisions, and rev B's testbench
  and model comparison hold the readys to a new early-stall bit from
  cycle w + 4 exactly, w being the cycle of the word's write into the FIFO
  (`make eco-late-demo` fails a bit applied one cycle late,
  `runs/revb-window-1.rst`).
* The hub's Metal2/Metal3 reserve ends 250 um below the north-west
  macros (R7-6, `runs/layout-41.rst`): layout-40's tree, which overflowed
  by 1,404 at the hub's north-west corner, then routes with no overflow.
* The tree stage joins the clock pin of every clock-gate copy that the tree
  builder left open (a copy of a fill clock gate had no clock on
  layout-42), buffer nets no longer share their buffer's name (the
  final netlist of layout-42 could not be read by Yosys), and every stage
  scales the layer capacitance to the sign-off corners (x1.12 slow, x0.88
  fast); the route ECO mends the first two on a database made before and
  reads the same slack as sign-off on layout-42's first pass
  (`runs/layout-42s.rst`) and after pass 20 (`runs/layout-42e.rst`). It
  extracts in a session of its own (`flow/route_eco_rcx.tcl`), since
  extraction rewrites the wires and the router then stopped on a rewritten
  clock wire (DRT-1010).
* `make wire-delay` measures the buffered wire at slow: 0.19 ns/mm on
  Metal5, 0.24 on Metal4, 0.34 on Metal3 (sg13g2_buf_16 every 1 mm).
  `make route-trial` reports a placed database's global-route overflow by
  area, its nets over the macros and its setup on the global routes.
* `make views` writes rev A's views from a routed database, one corner a
  session, with SPEF of each corner and an SDC without `set_driving_cell`
  (`doc/integration.rst`).
* Rev B is a patch in `eco/` and a script on rev A's routed database
  (`doc/revision_b.rst`, `runs/eco-1.rst`): on layout-6, 149 cells added and
  none moved, the flop on a 7-sink clk leaf and a 606-flop chain;
  equivalence, frozen, bench (`set_cycles` 2,118) and the scan shift pass
  on its globally routed database. The patch applies to the pipelined RTL,
  and `make eco-model-xcheck` passes there.

Open:

* Rev A is not signed off. The whole sign-off run on layout-42's saved
  route after pass 20 (layout-42e) passed 20 groups, the clock checks
  among them; it missed setup (-1.607 ns), hold (-0.007 ns fast), slew
  and capacitance on 43 pins, 1,087 antenna nets (no antenna round had
  run), and the routing, parasitics, DRC and LVS checks on a route,
  continued from a read-back save, that has 1,157 open nets and 1,750
  shorts. Each stands in `signoff/pending`.
* The detailed router does not read back a net with a non-default rule
  (`runs/readback-1.rst`): layout-43's first-pass save, read and written
  again with no routing, lost a short Metal2 segment on 16 clock nets (12
  open nets at sign-off), and the router wrote back at double width the
  clock wires that it had held as narrow, so layout-42's continued route
  had 1,157 open nets and 1,750 LVS shorts at sign-off
  (`runs/layout-42e.rst`). The other 101,252 nets came back unchanged.
  Since commit 1920211 no net has a non-default rule; without the clock
  nets' double-width rule, layout-43's global route stage needed 1,462
  hold delay cells instead of 349 and ended at -0.023 ns hold (trial,
  `runs/layout-44g.rst`). No route without the rule has been read back
  yet.
* The RTL has not been routed in detail. Layout-42 (the mended RTL) ends
  the global route stage at -0.387 ns setup, at `u_fill.fill_done`, 2.4 mm
  from the fill's interlock that drives it, and at +0.023 ns hold: the
  setup bar of about -0.2 ns is missed. The global router's incremental
  session stops in the setup repair at fixed gcells (GRT-0229, GRT-0228),
  so the stage's setup repair ends early and every net is routed again;
  the cause was not found. Layout-42's detailed route left 269,045
  violations after its first pass and 284 after pass 20, saved before
  pass 21; its antenna rounds have not run, and its route ECO ran up to
  its detailed route (`runs/layout-42e.rst`).
* Detailed routing overloads Metal2 (R6-4). Placement at 0.52 with the hub
  reserve, now in the flow, left 231,834 violations after the first pass
  on layout-31 (against 339,211 to 345,241 at 0.70). The detailed route
  now runs pass by pass (R6-9): a pass over every net with eight maze
  rounds left 601 violations in the first half of layout-31's die where
  the stock second pass left 123,238 over all of it, but that pass was
  stopped at half. On layout-42 the same pass, run as the restart of its
  saved first pass, took the route from 269,045 to 1,139 violations in
  2 h 1 min on 10 threads, and passes 2 to 20 to 284 (5 to 19 min each;
  about 3% a pass after pass 7), where the run saved its route before pass
  21 (`runs/layout-42.rst`); no route has run through the script to its
  end. A route
  that is continued from a saved database spends one such pass on the
  restart, because the router keeps no violation markers in it, and
  comes out with open nets (above).
* Repair nets that join a south band to another cross a macro row (R5-3):
  on layout-27 a placement-repair buffer of the FIFO's read path stood in
  the upper tile channel, and the route went round by the west end
  (-2.5 ns before the stage's repair). The south tile bands' clocks end 0.3
  to 0.5 ns after the other registers' median (R5-6).
* The repair stage on the routed database (`make route-eco`) has run on
  layout-42's route after pass 20 up to its detailed route: sizing and
  pin swaps took setup from -1.607 to -0.352 ns (638 cells) and 76 delay
  cells hold to +0.052 ns; its detailed route could not go on from the
  saved route (above). No buffering on the routed database has been
  tried (`runs/layout-42e.rst`).
* The cell area after the global route stage (2,101,875 um2 in layout-45)
  puts the utilization over the L at 52.6%, above the floorplan check's
  band; the outline is fixed by the die-area goal. The cells are not
  spread over the L: the hub's 250 um squares hold 55% to 70% cell area,
  while the north-west arm above y = 2,250 um holds none.
* Layout-45's detailed route does not converge: pass 1, the pass over
  every net with eight maze rounds, took 98 minutes on 13 threads and left
  106,349 of pass 0's 124,549 violations. The router's check of the save
  finds at least 20,040 markers in the 500 um square at the hub's
  north-west corner, 15,343 at the hub's east side by the south arm's
  mouths and about 14,300 in the north-west arm's channels; the global
  route had no overflow there (`runs/layout-45.rst`). With 15% to 45% of
  the tracks held back on every layer, the first global route of its tree
  overflows by 36,777, so the hub's cells need more room. Passes 2 to 24,
  the antenna rounds and every stage after them have not run.
* Layout-43 (flow of commit a452a98, from layout-42's floorplan) ends the
  global route stage at -0.047 ns setup (TNS -0.1 ns) with the capacitance
  at sign-off's slow corner, and +0.050 ns hold, with no overflow; its
  global router did not stop (`runs/layout-43.rst`). Its tree builder left
  six clock-gate copies without a clock, which its route ECO must join
  (the tree stage joins them since commit 600978c). Its detailed route's
  first pass left 273,393 violations (1 h 46 min on 5 threads), saved
  before pass 1; the restart pass over every net then left 1,173 (2 h 3
  min on 12 threads), and the run was stopped in pass 2.
* Timing-driven global placement no longer stops, but its first design
  repair had not ended after 20 minutes, so it is off.
* Antenna repair runs after detailed routing (up to three rounds), which
  has not run yet; layout-6 had 1,316 nets over the rule.
* Neither revision has been laid out again with the mended RTL to the end:
  rev A's new layout, rev B's ECO on it and the sign-off of both have not
  run. Rev B's views wait for that database.
* Three mutants survive (CI by hand of commit 0059d3e), each listed in
  `doc/verification.rst`: 9 (`u_fifo.main_phase_q` without its reset, new
  with the handshake mend, argued equivalent at the ports because the
  reset synchronizer holds the reset over a `clk` edge, at which the phase
  loads 0), and the control survivors 109 (`g_grant_copy[6].row_rd_q`
  without its reset) and 113 (`col_room_idle_q` stuck at 1 in one valid
  combination, argued equivalent at the ports; its proof ran out of
  time). Mutant 24 is caught since commit 28f162c. The bench's ten runs take 17.8 s in sign-off on
  a busy host, the longest 2.7 s against the limit of 7 s a run; rev B has
  twelve runs, sign-off's maximum.
* Release 1.0 is not tagged: no clean `make signoff` has run.

## Tools you need

| tool | used for |
|---|---|
| `signoff` (installed command) | the project's sign-off: `signoff run signoff/sos.toml` |
| OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenROAD, Yosys with read_slang | synthesis, floorplan, placement and later stages |
| Verilator, Icarus Verilog | testbench and four-state check |
| Python 3 with pytest | reference model and its tests |
| rumur (Debian package) | protocol models, `make model` (outside CI) |
| the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | cells and SRAM views |

## How you build and test

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the rev B patch applied to a copy (a patch that does not apply fails) and `signoff run signoff/sos_eco.toml --only lock,design,bench` on that copy, the flow through global placement (it stops on a cut-off supply) with the floorplan check and `signoff run --early` on that database, the floorplan check's and the supply check's fail demonstrations, the four-state check and its fail demonstration, and the cycle comparison with the reference model; it ends with a line `N passed, M failed` |
| `make model-xcheck` | every testbench run compared with the Python model, cycle by cycle |
| `make bench` | the testbench runs in Verilator |
| `make test-depth2` | the testbench at `WIN_DEPTH` = 2 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make synth floorplan place cts route gds` | the flow stages, databases in `build/flow` |
| `make route-eco` | repair on the detailed route that the route stage keeps (`5_2_route_drt.odb`), timed on its extracted wires at the sign-off corners: sizing for setup and delay cells for hold, then its detailed route, antenna rounds and fill; `make gds` runs it |
| `make views`, `make views-eco` | the hand-off views of rev A and rev B in `build/views/`: GDS, netlist, LEF abstract, a timing model and SPEF for each corner, the SDC of each mode |
| `make route-trial` | global-route trial of a placed database (`TRIAL_DATABASE=`); `scripts/congestion_nets.py` and `scripts/congestion_map.py` then class its overflow by net and draw it |
| `make wire-delay` | buffered wire delay per mm at slow on Metal3 to Metal5 |
| `make report` | timing, cell counts and the layout picture of the placed database (`REPORT_STAGE=4_cts` or `6_final` for later stages) |
| `make clock-report` | clock insertion delay and skew at slow and fast, one corner a session |
| `make scan-shift` | scan shift simulation through every chain of a netlist (`NETLIST=`) |
| `make signoff` | both revisions: rev A's layout to GDS, `signoff run signoff/sos.toml` and the project's own checks on it, then the rev B patch, its synthesis, the ECO on rev A's routed database, `signoff run signoff/sos_eco.toml` and the same checks on rev B; every step runs even when an earlier one fails, and the results are listed in `build/signoff_logs/results` |
| `make eco-bench`, `make eco-model-xcheck`, `make eco` | rev B: the patched bench, the model comparison and the ECO on rev A's routed database (`doc/revision_b.rst`, which lists every rev B target) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench and four-state check |
| `model/` | Python reference model, depth study, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and the project's hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, verification plan, integration notes, review |
| `runs/` | table of runs, run records, report excerpts and pictures |
| `tests/cases/` | inputs that the project's checks use, bad cases included |
