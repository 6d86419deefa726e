# Siquijor-SOS

Siquijor-SOS is the soft-output store of a tape-drive read channel's iterative
product-code decoder. It holds a 128 x 128 data set of 4-bit soft values in one
of two sets of eight two-port 256 x 32 SRAMs, serves a row decoder and a column
decoder that sweep the set at the same time, merges their write-backs where
they collide, fills the other set from the detector stream through an
asynchronous FIFO, and sends the hard decisions of each finished set. It is
built for IHP SG13G2 at 137 MHz (7.30 ns) in an L-shaped outline.

![Layout-48 after detailed-route pass 24](runs/layout-48-routed.png)

Layout-48 (RTL of commit c05b18f, flow of commit a755dad) after
detailed-route pass 24, with fill, as the flow's final report draws it:
the L with its notch at the north-east, the north-west tiles at the top
edge and the south tiles in two columns of two, each tile's logic in the
channel between its two SRAMs, row pins on the west edge, column pins on
the south edge, hard decisions on the east edge and the detector pins at
the notch corner. The supply grid covers most of the view.

## Status

Nothing is signed off, and release 1.0 is not tagged. The RTL (commit
c05b18f and the testbenches since) passes both revisions' testbenches, the
cycle comparison with the reference model, coverage and mutants in CI.

Layout-48, a clean build of the current flow (commit a755dad), is the
first detailed route of the current RTL that ran through all its passes,
but it is not clean. The router counted 89,354 violations after pass 0,
621 after the restart pass over every net and 85 after pass 24, continued
from its first-pass save. Its own check of the database after pass 24
finds 11,766 markers in one 500 um window over tiles 2 and 3, and
sign-off's routing check 23,041 faults, most of them in the north-west
tiles, where the first pass had left the most: the route continued from a
save neither counted nor mended them (`runs/layout-48.rst`). Run in one
session with no save (layout-48c), the same pass over every net left
54,664 where the restart had counted 621, so
the earlier restarts' counts (layout-42 and layout-43 too) were low.
Layout-50, a clean build of the same flow, ran the route in one session
past that pass: 89,354, 54,664, 38,232 and 34,296 violations after
passes 0 to 3, about 50 minutes a pass on 14 threads, so the 24 passes do
not end within one session, and the run was stopped in pass 4 without a database
(`runs/layout-50.rst`). Whether this floorplan routes is open. A round of
diodes makes the detailed router assign tracks to every net again (79,427
violations after the round's first pass), so since layout-50 the route
stage only reports antennas and the route ECO puts its diodes in before
its own detailed route. The route stage, the route ECO, rev B's detailed
route, the views and the release have not run.

A trial copy took the route after pass 24 through fill and GDS, without
antenna rounds and without the route ECO, and `signoff run
signoff/sos.toml` ran on it (layout-48t). Every net is extracted, and the
bench, equivalence, gate-level simulation, crossings, power and IR drop
pass, and LVS finds no open. Setup misses by 0.864 ns on 76 endpoints at
slow, hold by 0.049 ns on 8 at fast, 842 nets break an antenna rule, and
the route's faults give 891 LVS shorts and 4,252 M2.b faults among the DRC
misses; `signoff/pending` lists each miss. On that database rev B's ECO put its flop into chain 7 (700
flops) and a leaf of 8 sinks with 149 added cells, and its own detailed
route, which also routes every net again, was stopped.

The last layout that ran through the whole flow to GDS, sign-off and
hand-off views is layout-6, of RTL commit 6ba33fa, which has
both defects that commits 01aa80a and c05b18f mend; its GDS and views
carry them. The mends are in no finished layout.

The figures below name the run that gave them; `runs/runs.csv` lists
every run, and each run record under `runs/` names its commit.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 7.30 ns, setup slack >= 0 | sign-off: -0.864 ns (76 of 29,123 endpoints, TNS -14.65 ns) on layout-48's route after pass 24, without antenna rounds and without the route ECO. Flow estimate at the end of the global route stage: -0.097 ns (TNS -0.2 ns) | layout-48t, layout-48 |
| Channel clock | 15.625 ns | worst slack +7.97 ns after placement | place-2 |
| Hold at slow and fast | >= 0 | sign-off: -0.049 ns at fast (8 endpoints) and -0.019 ns at typ (2) on layout-48's route after pass 24, without the route ECO. Flow estimate at the end of the global route stage: +0.003 ns with 411 delay cells | layout-48t, layout-48 |
| Clock tree | fanout <= 8, one clk leaf of <= 7 sinks for rev B | every leaf <= 7 sinks; the rev B flop joins a leaf of 7. Sign-off: port skew 0.633 ns at slow (150 of 2,483 port registers, limit 0.5 ns) and clock slew 341 ps at typ on 6 pins of tile 3 (limit 150 ps) | layout-48t |
| Throughput, 4 iterations | `set_cycles` <= 2,191, both decoders requesting in every cycle and writing back each codeword 8 cycles after its last read data | 2,053 (rev A), 2,123 (rev B, early stall set, 24-cycle column latency) | bench workload and early_stall, commit b5a8c22 |
| Read latency | at most 6 cycles | 6 cycles, asserted on every read | bench, all runs |
| Window depth | 2 to 6 | 5 | `runs/depth_study.rst` |
| Size | about 32,000 instances (estimate); ceiling 64,000 | 68,808 cells without buffers and ties after synthesis, 13,627 flops; sign-off's size check passes | layout-19 synthesis, layout-42e |
| Standard-cell area | | 2,097,002 um2 after the global route stage | layout-48 |
| Macro area | >= 1.54 mm2 | 1,540,266 um2 (16 macros) | layout-4 |
| Outline | L, box 1.2:1, north-east quarter notched; die area <= 9.24e6 um2 | 3327.36 x 2774.52 um (1.199:1, 9.232e6 um2), fixed; utilization over the L 52.5% after the global route stage (target 48%, the floorplan check's band 40% to 50%; open) | layout-47 |
| Scan chains | <= 700 flops, one domain a chain; for rev B a clk chain <= 699 with a flop within 100 um of the scheduler's flag flops | 18 clk chains of 699 and 700 and 2 chan_clk chains of 586 and 587 on layout-47's global route database; the rev B chain (7) holds 699, and rev B's ECO on layout-48t put its flop there, 18.6 um from the flag flops (700 after); `make scan-shift` passes on layout-6's final netlist and has not run on a netlist of the current RTL | layout-47, layout-48t, layout-6 |
| Global route | no overflow | 29 in the first route of the global route stage (15.04 m of wire); the stage's later incremental routes report none; a route that keeps 40% of Metal2 back overflows by 7,572 (layout-46's tree) | layout-48 |
| Detailed route | no violation | in one session: 89,354, 54,664, 38,232 and 34,296 after passes 0 to 3 (about 50 minutes a pass on 14 threads; stopped in pass 4). Continued from a first-pass save, the router counted 85 after pass 24, where sign-off's routing check found 23,041 faults, most in the north-west tiles | layout-50, layout-48, layout-48t |
| Coverage | 90% of lines and branches | 99.6% of lines (839 of 842) and 99.7% of branches (375 of 376) | CI by hand of 7974ad2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; survivors 9, 109 and 113, listed in `doc/verification.rst` | CI by hand of 7974ad2 |
| Static IR drop | <= 3% per rail | 0.26% on VDD (sign-off) | layout-48t |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | every run |
| Power, workload at 137 MHz | | 179 mW (sign-off) | layout-48t |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | rev A's from `make views` of layout-6 (old RTL); none of the current RTL | layout-6 |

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
fixed in `flow/outline.tcl`. Commits 01aa80a and c05b18f mend the
early-stall window rule and the FIFO's reset handshake, each for a
testbench run that failed before the mend (design review R7-1 and R7-2);
commits 051d2b7 to 07dbfd4 register and copy fill and scheduler signals
for timing (R6-1, R6-8), with no change at the ports.

## What is closed and what is open

Closed:

* The interface specification (`doc/interface.rst`), the plan
  (`doc/specification.rst`) and the review table (`doc/design_review.rst`),
  with the findings of every round and the run or test that covers each.
* The Murphi models pass at depths 1 and 2 and in rev B
  (`runs/model-1.rst`). Their pipeline model has a read latency of 1, which
  stands in for the block's.
* The RTL of both revisions passes its testbench runs, the runs at depth 2
  and the cycle comparison with the reference model (`make model-xcheck`:
  10 runs, 182,073 cycles, 2,361,157 outputs, CI by hand of commit
  7974ad2; rev B: `make eco-bench`, `make eco-depth2`,
  `make eco-model-xcheck`). Coverage 99.6% of lines and 99.7% of branches,
  mutants 29 of 30 and 18 of 20 (same CI run).
* The two RTL defects of the early-stall bit and the FIFO handshake are
  mended, each with a testbench run that failed before the mend (R7-1,
  R7-2); rev B's build path runs in `make ci` and `make signoff` (R7-3 to
  R7-5).
* The floorplan is laid out from the data flow and held by
  `make check-floorplan`, which fails on `tests/cases/bad_floorplan.tcl`;
  the grid check passes, and `signoff run --early` passes on CI's global
  placement.
* No net keeps a non-default rule, since the detailed router does not read
  one back from a saved route (R7-11, `runs/readback-1.rst`); layout-45's
  save reads back unchanged.
* Each tile's SRAM clock pins hang on one buffer in the tile's channel
  (R8-2), and pins stand at least five tracks apart (R8-3).
* On a routed database of the current RTL (layout-48t), rev B's ECO puts
  its flop into the chain that the floorplan check names (chain 7, 699
  flops before, 700 after) and a clk leaf of 7 sinks, with 149 cells added
  and none moved.
* Rev B is a patch in `eco/` and a script on rev A's routed database
  (`doc/revision_b.rst`); on layout-6 (old RTL) it added 149 cells and moved
  none, and equivalence, frozen, bench and the scan shift passed on its
  globally routed database (`runs/eco-1.rst`).

Open:

* Rev A and rev B are not signed off, and release 1.0 is not tagged. The
  route stage of the current RTL has not ended (layout-48, layout-50): the
  route ECO, rev B's detailed route and sign-off, the scan shift and the
  views of the current RTL have not run.
* Antennas: 842 nets break a rule after layout-48's pass 24. A round of
  diodes makes the detailed router assign tracks to every net again
  (79,427 violations after its first pass), and so does the route ECO's
  and rev B's own detailed route. The route stage therefore leaves the
  diodes to the route ECO, whose first round shares its detailed route
  with the timing repair; that has not run. Repair at the global route had
  not ended after 40 minutes (`runs/layout-48.rst`).
* Routability (R8-1): the router counted 85 violations after pass 24 of
  layout-48, continued from its first-pass save, but sign-off's routing
  check finds 23,041 faults on that route (12,126 Metal2 shorts, 4,977
  Metal2 spacing faults), most in the north-west tiles. In one session
  (layout-48c) the pass over every net left 54,664, and layout-50 went on
  to 34,296 after pass 3 at about 50 minutes a pass, so the route does
  not converge within a session on this floorplan. A continued route that
  first takes the wires off the nets that the router's own check finds in
  a fault on the save has not been tried.
* Utilization over the L is 52.5% after the global route stage,
  above the floorplan check's band of 40% to 50%; the outline is fixed by
  the die-area goal.
* Sign-off on the trial (layout-48t) misses setup by 0.864 ns (76
  endpoints), hold by 0.049 ns at fast, slew on 35 pins and capacitance on
  3, all of them before any route ECO, and the port skew (0.633 ns) and the
  clock slew of 6 pins in tile 3 (`signoff/pending`).
* Layout-49's move of the haul repeaters out of the north-west channel
  mouths (commit a451cd3, taken out in 67f1e15) hung its global route
  stage in the setup repair; whether the move lowers the channels'
  violations is open (`runs/layout-49.rst`).
* Three mutants survive, each listed in `doc/verification.rst`: 9
  (`u_fifo.main_phase_q` without its reset, argued equivalent at the
  ports), 109 (`g_grant_copy[6].row_rd_q` without its reset) and 113
  (`col_room_idle_q` stuck at 1 in one valid combination, argued equivalent
  at the ports; its proof ran out of time).
* The FIFO handshake sweep covers 23 of 92 offset and length pairs per run,
  within the testbench's time limit (`doc/verification.rst`).
* Timing-driven global placement is off: its first design repair had not
  ended after 20 minutes.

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
| `make insert-early-demo` | the testbench on a copy of the RTL whose channel side opens the stream two `chan_clk` edges early (`tests/cases/det_fifo_insert_early.patch`): `test=rst_chan` must fail (outside CI) |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make synth floorplan place cts route gds` | the flow stages, databases in `build/flow` |
| `make route-eco` | repair on the detailed route that the route stage keeps (`5_2_route_drt.odb`), timed on its extracted wires at the sign-off corners: sizing for setup and delay cells for hold, then diodes on the routed nets that break an antenna rule, its detailed route, further antenna rounds and fill; `make gds` runs it |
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
