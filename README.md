# Siquijor-SOS

Siquijor-SOS is the soft-output store of a tape-drive read channel's iterative
product-code decoder. It holds a 128 x 128 data set of 4-bit soft values in one
of two sets of eight two-port 256 x 32 SRAMs, serves a row decoder and a column
decoder that sweep the set at the same time, merges their write-backs where
they collide, fills the other set from the detector stream through an
asynchronous FIFO, and sends the hard decisions of each finished set. It is
built for IHP SG13G2 at 137 MHz (7.30 ns) in an L-shaped outline.

![Routed layout, run layout-6](runs/layout-6-routed.png)

The routed layout of run layout-6 (RTL of commit 6ba33fa, flow of commit
ad0a7f3): the L with its notch at the north-east, four tiles of two SRAMs in
each arm with each tile's logic in the channel between its macros, row pins
on the west edge, column pins on the south edge, hard decisions on the east
edge and the detector pins at the notch corner. The white crosses are the
router's 1,504 remaining violations, most of them at the south arm's west
end; the database has open faults (below).

## Targets and results

Figures are from the runs named, at the commits named in each run record
under `runs/`. Run layout-6 is the RTL of commit 6ba33fa with the flow of
commit ad0a7f3 (`runs/layout-6.rst`); its sign-off figures come from a whole
`signoff run signoff/sos.toml --record` at commit 6ac3591
(`runs/layout-6-signoff.txt`, `runs/signoff.csv`), which ended SIGNOFF OPEN.
Run layout-4 (flow of commit 10b977a) also had a whole run, at commit 7944fe6
(`runs/layout-4-signoff.txt`). Nothing below is signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (1.08 V, 125 C) | 7.30 ns, setup slack >= 0 | WNS -6.363 ns after routing, extracted (sign-off slack, 5,572 endpoints; -0.662 ns at typ); -1.990 ns after the clock tree (open) | layout-6 |
| Channel clock | 15.625 ns | worst slack +7.97 ns after placement | place-2 |
| Hold at slow and fast | >= 0 | -0.056 ns slow (3 SRAM inputs), -0.030 ns fast (1 endpoint), after routing, extracted; output setup -0.027 ns on `row_rq_ready` (open) | layout-6 |
| Clock tree | fanout <= 8, one clk leaf of <= 7 sinks for rev B | every leaf <= 7 sinks (2,833 leaves); clk insertion 3.557 ns mean at slow for the registers, 3.722 ns for the macros | layout-4 |
| Throughput, 4 iterations | `set_cycles` <= 2,191 | 2,052 (rev A, RTL); 2,118 in the model for rev B | bench workload; `runs/depth_study.rst` |
| Read latency | at most 6 cycles | 5 cycles, asserted on every read | bench, all runs |
| Window depth | 2 to 6 | 5 | `runs/depth_study.rst` |
| Size | about 32,000 instances (estimate); ceiling 64,000 | 55,984 logic cells and 12,057 flops after the tree (buffers, ties and clock gates apart) | layout-4 |
| Standard-cell area | | 1,770,212 um2 after the tree, its repair and 3,753 hold cells (layout-4); 1.812e6 um2 routed (sign-off figure, layout-6) | layout-4, layout-6 |
| Macro area | >= 1.54 mm2 | 1,540,266 um2 (16 macros) | layout-4 |
| Outline | L, box 1.2:1, north-east quarter notched | 3327.36 x 2774.52 um (1.199:1) | layout-4 |
| Utilization over the L | 48% | 47.8% after the tree | layout-4 |
| Scan chains | <= 700 flops, one domain a chain | 18 clk chains of 604 to 605, 2 chan_clk chains of 585; `make scan-shift` passes on the final netlist | layout-6 |
| Global route | no overflow | 2,834 after 5 iterations, most of it in the south arm (open); layout-4 had 10,176 | layout-6 |
| Coverage | 90% of lines and branches | 100% and 100% | CI at 4089963 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | CI at 4089963 |
| Static IR drop | <= 3% per rail | sign-off's static drop passes; the flow's own analysis gives 2.35% on VDD and 2.11% on VSS (layout-4: 13.17% on VSS at the notch's edge) | layout-6 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; 1,504 router violations left after 8 passes (open) | layout-6 |
| Power, workload at 137 MHz | | 169.70 mW (sign-off power, extracted) | layout-6 |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC | all from `make views`, of a routed database with open faults; not yet made of layout-6 | layout-4 |

## RTL freeze

The RTL was frozen at commit 71b8e9b. Any later RTL change needs a reason from
a report, a review or a failing test, named in its commit. Three changes
have been made since, none of them a change of function: commit 49ea693
keeps the tiles' read words and merged write words as nets in synthesis
(runs layout-1 and layout-3); commit 799173a takes the write grants out of
the merge's data path and gives each tile its own copy of the active set;
commit 6ba33fa registers the column write to the same word for each bank
(timing reports of runs layout-3 and layout-4a). Measured after the clock
tree, its repair and hold cells (run layout-4), the standard cells take
1,770,212 um2 and the macros 1,540,266 um2, 47.8% of the L of the flow's
outline (3327.36 x 2774.52 um). That outline should join the limits.

## What is closed and what is open

Closed:

* The interface specification (`doc/interface.rst`), the plan
  (`doc/specification.rst`) and the review table (`doc/design_review.rst`,
  DR-01 to DR-14 and the second round R2-1 to R2-4).
* The Murphi models of the merge protocol and of the scheduler pipeline pass
  at depths 1 and 2 and in rev B, and each fails when one rule is dropped
  (`runs/model-1.rst`).
* The full-size RTL passes all seven testbench runs, which agree with the
  Python reference model in every cycle (`make model-xcheck`: 93,985 cycles,
  1,220,653 outputs). `signoff run signoff/sos.toml --only
  lock,design,bench,coverage,mutants` passes: coverage 100% of lines and
  branches, mutants 29 of 30 and 20 of 20.
* `make gds` builds rev A from synthesis to GDS (layout-6), and `make views`
  writes its hand-off views (made of layout-4).
* Whole `signoff run signoff/sos.toml --record` runs of layout-4 and layout-6
  end SIGNOFF OPEN: every failing item stands in `signoff/pending` with its
  figure. On layout-6 these groups pass: lock, design, size, bench,
  structure, mutants, equivalence, crossings, coverage, gate-level runs (14
  of 14), placement, power, grid, RTL match, macros, parasitics, corners,
  constraints, exceptions, SDC, static IR drop and goals. The kit's extra
  DRC decks are left out (`decks.extra_rules = false`, as at a release of
  over 10,000 cells).
* The SRAMs' supply pins are joined to the grid (commit 9e2786e), and the
  floorplan stage, in CI too, stops on a cut-off supply (`make
  check-grid-fails` shows it).
* The grid's M5.b and the wells' NW.b1 markers of layout-4 (2,642 and 744)
  are gone in layout-6 (1 and 0): Metal5 stripes midway between rails, rows
  2.4 um short of the macros, tiles 1.92 um apart (commit 5e3e430).
* The flow's own drop at the notch's edge (13.17% on VSS in layout-4) is
  2.11% in layout-6, with the south arm's top row ended at the notch corner.
* Scan shift simulation through all 20 chains (`make scan-shift`, with its
  fail demonstration `make scan-shift-fails`) passes on layout-6's final
  netlist (`runs/layout-6-scan.txt`).
* `make ci` passes at commit b1b46bf on a clean clone (10 passed, 0 failed).

Open:

* Setup: -6.363 ns after routing (sign-off slack, slow; -0.662 ns at typ),
  -1.990 ns after the clock tree. The worst paths carry data from the hub to
  the tile registers and back in one cycle over 1 to 3 mm: the merged write
  words to `a_din` and `b_din_q`, the tiles' read words to the port and
  readout registers. Routing adds 2 to 4 ns over the tree's figure through
  detours, and no setup repair runs after routing. Closing it needs a
  pipeline stage or a shorter distance on these paths, not flow settings.
* Global routing ends with 2,834 overflow (layout-4: 10,176), after the
  channels took the arms' remaining width and Metal4 got 0.42 um tracks
  (`runs/layout-6.rst`). Most of it lies in the south arm, where the
  column port's nets run west over the SRAMs. Detailed routing leaves 1,504
  violations after 8 passes: sign-off finds 1,401 rule markers, 713 shorts,
  96 LVS shorts (VDD with VSS through shorted signal nets) and DRC markers
  at them (M2.b 116, M3.b 29, M4.b 11, M2.a 2, M5.b 1).
* Hold misses at 3 SRAM inputs at slow (-0.056 ns) and one fill register at
  fast (-0.030 ns) after routing. Hold repair after global routing stopped
  at -0.384 ns on the fill's issue registers of bank 5, whose gated clock
  lost its non-default rule; their clock pins read 627 ps of slew at typ
  (limit 150 ps).
* Antenna repair is off: in the global route stage it inserted 1,344 diodes
  and stopped with GRT-0232 after 80 minutes. 1,316 nets break an antenna
  rule. Slew (1,044 pins at slow), capacitance (157) and fanout (16 drivers
  of 32 loads, which the flow SDC's max fanout did not remove) miss on the
  long wires.
* The clock report and the hand-off views were not made of layout-6.
* Timing-driven global placement is off, because it crashed (RSZ-2008) on this
  RTL. The placer's fences stop with GPL-0305 on this floorplan, so tile cells
  are seeded by script instead.
* One mutant survives (`flags_pair_q` without its reset; no output shows it),
  and one scheduler branch is excluded from coverage as unreachable, with its
  reason in `signoff/sos.toml`. Other bench weaknesses are listed in
  `doc/verification.rst`.
* The skew figure of `make clock-report` includes the 5% derates (1.126 ns
  at slow for the registers in layout-4); it has not been split into skew
  and derate. The SRAM clock pins arrive 0.165 ns after the registers' mean
  at slow.
* Rev B (the early-stall ECO) is not started. The reference model carries its
  behaviour.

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
| `make ci` | the test command of CI (`.ci/run` calls it): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement (it stops on a cut-off supply) with the floorplan check and `signoff run --early` on that database, the floorplan check's and the supply check's fail demonstrations, the four-state check and its fail demonstration, and the cycle comparison with the reference model; it ends with a line `N passed, M failed` |
| `make model-xcheck` | every testbench run compared with the Python model, cycle by cycle |
| `make bench` | the testbench runs in Verilator |
| `make test-depth2` | the testbench at `WIN_DEPTH` = 2 |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make synth floorplan place cts route gds` | the flow stages, databases in `build/flow` |
| `make views` | the hand-off views in `build/views`: GDS, netlist, SPEF, SDC, the LEF abstract and a timing model for each corner |
| `make report` | timing, cell counts and the layout picture of the placed database (`REPORT_STAGE=4_cts` or `6_final` for later stages) |
| `make clock-report` | clock insertion delay and skew at slow and fast, one corner a session |
| `make scan-shift` | scan shift simulation through every chain of a netlist (`NETLIST=`) |
| `make signoff` | the layout to GDS, then `signoff run signoff/sos.toml` and the project's own checks |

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
