run,date,source,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
place-1,2026-12-22,working copy before f42ad32,global+detail placement,-3.380,-1702.9,not run,not run,not run,1180028,slow corner before timing repair; chains 714 flops (over 700)
model-1,2026-12-22,050f95a,protocol models,,,,,,,all runs pass; five broken variants fail
place-2,2026-12-22,RTL b6f0283 + flow 69ed82c,detail placement + repair_timing + global route (5 iterations),-1.743,-1530.3,not run,15085,not run,1230791,slow corner after the placement repair hook; 20 chains of 574 to 585 flops; 5250 ties
place-3,2026-12-22,RTL 71b8e9b + flow 69ed82c,detail placement + repair_timing,-1.032,-526.7,not run,not run,not run,1271016,SRAM read path off the worst list; worst path a tile select through buf_1 fanout; chains 604 and 585
layout-1 placed,2026-12-22,RTL 71b8e9b + flow 808c6e4,detail placement + repair_timing,-2.969,-5140.9,not run,not run,not run,,tile cells seeded in their channels (50 to 64% density); reset trees upsized; rebuffer chains removed
layout-1 tree,2026-12-22,RTL 71b8e9b + flow 53c0583,clock tree + repair,-3.027,-2348.9,+0.058 slow / +0.040 fast,not run,not run,1770641,leaves of at most 7 sinks; skew 1.05 ns slow (with derates)
layout-1 global route,2026-12-22,RTL 71b8e9b + flow 53c0583,global route (not converged),,,,29913 to 35848 (flow); 46373 (5 iterations at 0.3),not run,,25236 of the placed overflow over the macros; stopped after 50 minutes
layout-2 placed,2026-12-22,RTL 71b8e9b + flow 74d26bb,detail placement + repair_timing; global route check (5 iterations),-2.689,-4993.2,not run,6975 (layout-1 placed: 12537 at the same settings),not run,,outline 3327.36 x 2774.52 um; 118 um channels; 130 um stopped with PDN-0179
layout-2 tree,2026-12-22,RTL 71b8e9b + flow 74d26bb,clock tree + repair,-2.642,,+0.044,not run,not run,,clk and rst_n pins misplaced under the south tiles (pins.tcl fixed in 5277ad6)
layout-3 base placed,2026-12-23,RTL and flow 60bd5fb,detail placement + repair_timing; global route check (5 iterations),-2.463,-2482.1,not run,7148,not run,,stopped in the clock tree stage
layout-3 keep placed,2026-12-23,49ea693 (flow of 60bd5fb),detail placement + repair_timing; global route checks,-2.321,-826.2,not run,5596 (5 iterations); 8791 (30); 16871 with mouth buffers; 1544 without the macro grid,not run,,tile words kept as nets
layout-3 keep tree,2026-12-23,49ea693 + route settings of 3fd66c3,clock tree + repair; global route,-2.500,,+0.050,8340,not run,,antenna reroute ran over an hour and was stopped
layout-3 grid placed,2026-12-23,3fd66c3,detail placement + repair_timing; global route check (5 iterations),-2.406,-953.1,not run,2794,not run,,macro grid vias of two by two cuts
layout-3 grid tree,2026-12-23,3fd66c3,clock tree + repair; global route (5 iterations),-2.325,-917.7,+0.082 slow / +0.048 fast,3936,not run,1799763,leaves of at most 7 sinks; 4476 hold cells; scan shift passes
layout-3 grid routed,2026-12-23,3fd66c3 + bound of b097ff6,detailed routing (4 passes) + fill + GDS; sign-off groups,-4.355,-3276,-0.158 fast / -0.156 slow,3936 (global route),4705 (router); 2941 rule markers and 1656 shorts in sign-off,1799763,SRAM supply pins cut off from the grid; 1030 antenna nets; 166.25 mW
layout-4a placed,2026-12-23,RTL 799173a + flow of ab27ab2 with one-level tile marking,detail placement + repair_timing,-2.970,-3289.4,not run,not run,not run,,tile marking at one level: 9658 tile cells (11795 at two levels) and 1876 cells evicted from the channels; stopped in the tree stage and the marking put back
layout-3 grid tree with joined grid,2026-12-23,layout-3 tree database + grid of 9e2786e,global route check (5 iterations),,,,4335,not run,,VDD and VSS in one piece; 3936 with the macro grid's own stripes
layout-3 grid tree with Metal5 closed over the macros,2026-12-23,layout-3 tree database + grid of 9e2786e,global route check (5 iterations),,,,27572,not run,,Metal5 adjusted by 100% over every macro; rejected
layout-4 placed,2026-12-23,RTL 6ba33fa + flow 4089963,detail placement + repair_timing,-1.943,-2749.0,not run,not run,not run,,buffer chains of the repair kept; 9e2786e grid passes the supply check at the floorplan
layout-4 tree,2026-12-23,RTL 6ba33fa + flow 4089963,clock tree + repair,-2.110,-3603.9,+0.054 slow / -0.017 fast,not run,not run,1770212,3753 hold cells
layout-4 global route,2026-12-23,RTL 6ba33fa + flow 4089963 + hold repair hook,global route (5 iterations) + hold repair,-3.598,,-0.277 before / +0.025 after the hold repair,10176,not run,,329 hold buffers; 5648 of the overflow vertical over the macros (layout-3: about 1650)
layout-4b placed,2026-12-23,layout-4 global placement + the chain replacement of 60bd5fb to 3fd66c3,detail placement + repair_timing,-2.023,-1095.0,not run,not run,not run,,repair -1.314 then -2.035 after the chain replacement; stopped in the tree stage to give detailed routing of layout-4 the cores
layout-4 routed,2026-12-23,RTL 6ba33fa + flow 10b977a,detailed routing (8 passes) + fill + GDS (make gds); sign-off groups,-5.883,-8419,-0.106 slow / -0.072 fast,10176 (global route),3675 (router); 3550 rule markers and 2996 shorts in sign-off,1770212,grid and macros pass; drop 0.08% VDD / 0.50% VSS in sign-off; 1085 antenna nets; 106 LVS shorts; 167.32 mW
layout-4 whole sign-off,2026-12-23,signoff configuration 7944fe6 on the layout-4 database,signoff run --record (whole; extra DRC decks left out),-5.883,-8419,-0.106 slow / -0.072 fast,10176 (global route),DRC M5.b 2642 / NW.b1 744 / M2.b 71 / M4.b 10 / M2.a 4 / M3.b 4,1.777e6 (sign-off figure),SIGNOFF OPEN in 38 min; 22 groups pass; runs/signoff.csv
layout-5 placed,2026-12-23,RTL 6ba33fa + flow 58a26dd,detail placement + repair_timing,-1.372,-2615.2,not run,not run,not run,,134.4 um channels flush with the arms' outer ends
layout-5 tree,2026-12-23,RTL 6ba33fa + flow 58a26dd,clock tree + repair,-2.086,,+0.048 (flow),not run,not run,,3379 hold cells
layout-5 global route,2026-12-23,RTL 6ba33fa + flow 58a26dd,global route (5 iterations),,,,10902,not run,,antenna repair stopped with GRT-0232 after 80 min; run stopped
layout-5 GRT trials,2026-12-23,layout-5 tree database,global route (5 iterations) only,,,,6454 / 4819 / 3517,,,Metal2 0.15 / and Metal4 tracks 0.42 / Metal2 0.0 with Metal4 0.42
layout-6 placed,2026-12-23,RTL 6ba33fa + flow 5e3e430,detail placement + repair_timing,-2.000,-2468.0,not run,not run,not run,,132.96 um channels; tiles 1.92 um apart; rows 2.4 um short of the macros
layout-6 tree,2026-12-23,RTL 6ba33fa + flow 5e3e430,clock tree + repair,-1.990,,+0.036 (flow),not run,not run,,3529 hold cells
layout-6 global route,2026-12-23,RTL 6ba33fa + flow ad0a7f3,global route (5 iterations) + hold repair,-3.519,,-0.767 before / -0.384 after the hold repair (RSZ-0064),2834,not run,,Metal4 tracks 0.42 um; Metal2 0.15; 11 hold buffers kept
layout-6 routed,2026-12-23,RTL 6ba33fa + flow ad0a7f3,detailed routing (8 passes) + fill + GDS; whole sign-off run at 6ac3591,-6.363,-8186,-0.056 slow / -0.030 fast,2834 (global route),1504 (router); 1401 rule markers and 713 shorts in sign-off; DRC M2.b 116 / M3.b 29 / M4.b 11 / M2.a 2 / M5.b 1,1.812e6 (sign-off figure),SIGNOFF OPEN; 1316 antenna nets; 96 LVS shorts; 169.70 mW; scan shift passes
repair-1a placed,2026-12-23,layout-6 3_3 + flow of this run with 1.0 ns and 1000 um wires,resize + detail placement + repair_timing,-2.069,-1813.9,not run,not run,not run,1831294,fanout trees; 22 buf_8 repeaters 130 um apart on the worst path; rejected
repair-1 placed,2026-12-23,layout-6 3_3 + flow of this run,resize + detail placement + repair_timing,-1.236,-1102.8,not run,not run,not run,1682776,fanout trees on 1061 nets; no driver over 8 loads (layout-6: 16); 13 slew misses at 1.5 ns; recovery +2.582 ns
gpl-1 placed,2026-12-23,layout-6 3_2 + GPL_TIMING_DRIVEN = 1 + flow of repair-1,timing-driven global placement + resize + repair_timing (stopped),-2.143,-2618.3,not run,not run,not run,,no RSZ-2008 on this netlist; kept sg13g2_buf_1 trees left no net for the fanout trees; stopped 0.9 ns behind repair-1
gpl-1 virtual placed,2026-12-23,layout-6 3_2 + GPL_TIMING_DRIVEN = 1 + GPL_KEEP_OVERFLOW = 0 + flow of repair-1,timing-driven global placement (virtual) + resize + detail placement + repair_timing,-1.270,-834.1,not run,not run,not run,,no RSZ-2008; TNS a quarter below repair-1
cts-1b tree,2026-12-23,layout-6 3_place + CTS_BUF_DISTANCE = 200 + clock rules,clock tree + repair,-1.757,,+0.045 (flow),not run,not run,,register insertion 2.928 ns mean; 2 clock nets over 8 loads
cts-1 tree,2026-12-23,layout-6 3_place + CTS_BUF_DISTANCE = 600 + clock rules,clock tree + repair,-1.577,,+0.041 (flow),not run,not run,,register insertion 2.343 ns mean (layout-6 3.726); arrivals spread 0.902 ns; 27 clock root nets over 8 loads (open)
eco-1,2026-12-23,layout-6 database + rev B patch,ECO edits + global route; detailed route (4 passes) of the first attempt,,,,not run,1261 (router; layout-6 1504),,149 cells added; 0 moved; clk leaf clknet_leaf_881_clk_regs; chain scan_in[2] 606 flops; equiv frozen bench PASS on the globally routed database
layout-6 trial,2026-12-23,layout-6 3_place + make route-trial of cf49fb2,global-route trial of the placed database,-3.790,-2768.1,not run,1810,not run,,wire 12.7 m; 5946 nets over a macro; baseline for the trials below
repair-1 trial,2026-12-23,repair-1 3_5 + make route-trial,global-route trial of the placed database,-3.047,-1899.5,not run,17750,not run,,wire 13.4 m; 16433 in the south arm; 7140 nets over a macro
layout-7a placed,2026-12-23,RTL 9e5e2c1 + flow a4aba44 (new floorplan),synthesis + placement + repair_timing,-5.241,-7986.6,not run,301478 (trial),not run,1823927 (synthesis),scheduler copies drawn to the tiles; legalization +19% wire; 18 clk chains of 691
layout-7b placed,2026-12-23,RTL 9e5e2c1 + flow b671e84,placement (stopped in repair at -4.681),-9.256 before repair,,not run,not run,not run,,scheduler loop gates marked as tile 7's and clamped into its channel
layout-7c placed,2026-12-23,RTL 9e5e2c1 + flow 661316a,placement + repair_timing,-4.707,-2951.5,not run,75020 (trial),not run,,south windows' compares at the end of the grant wire; 7854 nets over a macro; signoff --early passes on its global placement
layout-8 placed,2026-12-23,RTL 9e5e2c1 + flow 661316a with the floorplan scripts of fbab573,placement + repair_timing,-1.710,-1099.9,not run,55337 (trial),not run,,old floorplan; trial wire 18.3 m; 9003 nets over a macro
layout-7d placed,2026-12-23,RTL 9e5e2c1 + flow 8ec072a,placement + repair_timing,-3.790,-2298.6,not run,89484 (trial),not run,,windows at the mouths; 55145 of the overflow in the hub around the south mouths; trial wire 21.5 m; 7252 nets over a macro
layout-9 placed,2026-12-24,RTL 9e5e2c1 + flow f7bb685,synthesis + placement + route trials after 3_3 3_4 3_5,-3.419,-1781.0,not run,297821 (trial),not run,1756784 (placed),trial wire 14.15 m after global placement and 21.83 m after detailed placement; 14800 hub cells moved out of the channels; 20643 cells moved over 50 um in legalization
layout-10d placed,2026-12-24,layout-9 synthesis + flow of runs/layout-10.rst,placement + route trial,-0.455,-55.8,not run,149175 (trial),not run,,tile cells in strips and channel middles blocked; cells clamped back piled up at the mouths; trial wire 16.23 m
layout-10e placed,2026-12-24,as layout-10d + rows above the north-west tiles open + density 0.60,placement + route trial,-1.093,-388.5,not run,160039 (trial),not run,,rejected: 0.64 ns worse at the same overflow
layout-11 placed,2026-12-24,layout-9 synthesis + flow of runs/layout-10.rst,placement + route trial,-0.345,-39.2,not run,6725 (trial),not run,,tile cells seeded again after global placement; trial wire 14.36 m; 4848 nets over a macro; trial setup WNS -1.416 ns on global routes
layout-11 tree,2026-12-24,layout-11 3_place + flow cb58360,clock tree + SRAM clocks 0.5 ns ahead + repair,-1.052,,+0.042 (flow),not run,not run,,twelve sg13g2_buf_1 rebuffers in a row before a fill clock gate; clk registers 2.382 ns mean and 1.142 ns spread at slow
layout-11 tree b,2026-12-24,layout-11 3_place + sg13g2_buf_1 kept out of the tree's repair,clock tree + repair,-0.446,,+0.042 (flow),not run,not run,,worst at the readout's and fill's clock-gate enables
layout-11 grt,2026-12-24,layout-11 tree b + SKIP_INCREMENTAL_REPAIR=0 + clock nets without the wide rule (experiment),global route stage with setup and hold repair,-0.378,,-0.253 (flow),14968 (first route),not run,,with the wide rule on every clock net the route kept relaxing it (GRT-0273) and was stopped after 50 minutes; setup +0.053 ns after the stage's repair before the incremental routes
layout-12 placed,2026-12-24,layout-11 3_2 + hub cells moved out of the strips after global placement,placement + route trial,-0.959,-102.3,not run,19982 (trial),not run,,rejected: the moved cells piled up at the mouths again (layout-11: -0.345 ns and 6725)
layout-11 trial m2,2026-12-24,layout-11 3_place + route trial with Metal2 adjustment 0.0 (experiment),global-route trial,-1.548 (trial),-7.8 (trial),not run,3832 (trial),not run,,north-west 424 (was 3289); south 3408 of which 3278 over the upper macros on fanout-tree and repeater nets
layout-11 trial m2 30,2026-12-24,as layout-11 trial m2 + 30 congestion iterations (experiment),global-route trial,-10.282 (trial),-2020.9 (trial),not run,365 (trial),not run,,overflow nearly gone by detours round the macros; setup lost to them
layout-13 placed,2026-12-24,layout-11 3_2 + fanout trees by pocket + south-arm relocation,placement + route trials,-0.407,-50.2,not run,6194 (trial; 3256 with Metal2 open),not run,,overflow between the south channels 968 to 50; upper south mouth 1073 nets for about 1240 tracks
layout-13 grt,2026-12-24,layout-13 tree + Metal2 open + 15 iterations + clock rule after global route,tree + global route stage (stopped before hold repair),-3.092,,-2.248 (flow),3620 (first route),not run,,relocation rejected: readout output paths detour; no GRT-0273 restart
layout-14 placed,2026-12-24,flow of 46f0455 (fanout trees by pocket; no relocation),placement + route trial,-0.438,-67.4,not run,2342 (trial),not run,,south 1997 (upper macro row 1323); north-west 345 mostly at bank 3's pin edge across a gcell boundary
layout-14 grt,2026-12-24,layout-14 tree + global route stage (5 iterations) + hold repair,tree + global route stage,-2.042,,-0.355 (flow; scan inputs at fast),7133 (stage),not run,,tree -0.823 ns (fifo read pointer to read gray code) and +0.035 ns hold
layout-15 placed,2026-12-24,layout-14 + south channels of 98 rows (strip 85 um) (experiment),placement + route trial,-1.617,-527.2,not run,1684 (trial),not run,,south 946 of which 903 from the detector FIFO spread into the upper channels; a 39-buffer repair chain on the fill's word paths
layout-16 placed,2026-12-24,fd30c3b + other cells moved out of the channel strips at region time (experiment),placement + route trial,-1.936,-944.9,not run,6423 (trial),not run,,rejected: moved cells pull their nets across the macro rows and through the mouths again
layout-17 placed,2026-12-24,fd30c3b (north-west channels 133.44 um; south channels 95 rows; chain removal),placement + route trial,-1.750,-795.0,not run,1988 (trial),not run,,rejected: FIFO squeezed east and into the upper channels; the upper macro row's overflow comes from ~120 channel-to-strip nets
layout-18 placed,2026-12-24,759fb55 (north-west channels 133.44 um; chain removal; south 88 rows),placement + route trial,-0.208,-9.4,not run,2339 (trial),not run,,north-west 502 at the mouths (no pin-edge column); south 1837 upright over the macro rows
layout-14 grt30,2026-12-24,layout-14 tree + global route stage with 30 iterations + bounded setup repair (experiment),global route stage (stopped in hold repair),-5.751,-3037.2,-3.605 (flow; stopped),3638 (stage),not run,,30 iterations leave 3638 and detours cost 6.7 ns setup and 4.1 ns hold
layout-18 grt30,2026-12-24,layout-18 tree + global route stage with 30 iterations + bounded setup repair (experiment),tree + global route stage (stopped in hold repair),-8.448,,-2.918 (flow; before hold repair),5305 (stage; all north-west),not run,,north-west mouths bind after the tree: 218 clock nets cross them; south routed round by iteration 15
layout-19 placed,2026-12-24,7208db2 (bank tiles mapped as modules; hub cells moved out of the channel strips),placement + route trial,-0.786,-193.2,not run,1144 (trial),not run,,north-west 0; south 1144 upright over the macro rows; fill staging spread over the hub sets WNS
layout-19 grt20,2026-12-24,layout-19 tree (without the clock-buffer move) + global route stage with 20 iterations (experiment),tree + global route stage,-0.757,,-0.281 (flow; RSZ-0064),0 (stage),not run,,zero overflow after 16 extra iterations; tile 5 hold from a clock net routed round the south macro row
layout-19b grt20,2026-12-24,layout-19 placement + 7208db2 tree (north-west clock-buffer move) + global route stage with 20 iterations (experiment),tree + global route stage (stopped in hold repair),-1.569,,-2.443 (flow; before hold repair),0 (stage),not run,,south clock nets still cross the macro rows
layout-19b cts,2026-12-24,layout-19 placement + 7208db2 tree (clock buffers moved into the north-west channels) (experiment),tree,-0.992,,0.019 (flow),not run,not run,,move kept for the stage's global route only; see layout-19b grt20
layout-19c cts,2026-12-24,layout-19 placement + tree with clock buffers moved by pocket (experiment),tree,-1.122,,-0.919 (flow),not run,not run,,south buffers sent to the west end also for loads in the east strip; rejected
layout-19d cts,2026-12-24,layout-19 placement + tree with clock and repair buffers moved by pocket (experiment),tree,-2.780,-1045.2,-0.209 (flow),not run,not run,,FIFO-to-staging paths lose 2 ns; rejected
layout-20 placed,2026-12-24,7208db2 + fill staging held beside the notch corner (experiment),placement + route trial,-0.745,-9.8,not run,3379 (trial),not run,,fill paths -0.811 to -0.151; hub units displaced in front of the upper south channel; rejected
layout-21 placed,2026-12-24,layout-20 with the staging block in the east strip + repair buffers moved by pocket (experiment),placement (failed at legalization),,,not run,not run,not run,,DPL-0017 in tile 3's channel after 7471 cells joined the regions
layout-22 placed,2026-12-24,layout-20 + repair buffers moved by pocket + third repair without buffering (experiment),placement,-3.324,-600.0,not run,not run,not run,,moving repair buffers by pocket rejected
layout-23 placed,2026-12-24,layout-20 + third repair without buffering (experiment),placement + route trial + tree,-1.025,-36.0,0.015 (flow),3435 (trial),not run,,placed -0.695 (TNS -10.9) with no chain left; global route at 20 iterations ends with congestion; staging block rejected
layout-24 placed,2026-12-25,a4d43e9 on layout-19's synthesis (chain repairs without buffering) (experiment),placement,-1.548,-170.8,not run,not run,not run,,the chains taken out carried the fill's select wires; both chain steps taken out of the flow again
layout-19e tree,2026-12-25,layout-19's placement + -balance_levels and cluster diameter 60 (experiment),clock tree,-1.137,,0.024 (flow),not run,not run,,rejected: -0.819 ns without
layout-19f tree,2026-12-25,layout-19's placement + south band clock roots hung from the main tree's leaves (experiment),clock tree,-1.344,,0.095 (flow),not run,not run,,band trees 0.8 ns late
layout-19g,2026-12-25,layout-19's placement + band roots moved up their chains + setup repair in the global route stage (fce96cc),clock tree + global route,-0.614,,-0.197 (flow),0,not run,,tree -0.871 ns; first route -0.594 ns; GRT-0229 in the incremental router on the first try
layout-19i,2026-12-25,flow/route_eco.tcl on layout-19's global-route database (experiment),global route repair,-0.032,0.0,-0.168 (fast),,not run,,setup -0.757 ns before; incremental route ended with GRT-0183; -0.284 ns after routing every net again
layout-19r,2026-12-25,layout-19's global-route database + detailed route to 24 passes (stopped),detailed route (1 pass),-0.757,,-0.281 (flow),0,353550 (router),,stopped in its second pass; no database written
layout-25 placed,2026-12-25,051d2b7 (fill beat register) + band roots,placement + tree,-1.950,-93.0,0.034 (flow),not run,not run,,tree -2.208 ns; hd_ready buffer placed 1.7 mm from its pin; global route stopped
layout-26 placed,2026-12-25,layout-25 + port buffers held at their pins,placement + tree,-0.263,-0.5,0.028 (flow),9 (global route),not run,,tree -1.165 ns; global route -6.564 ns after setup repair; stopped
layout-27 placed,2026-12-25,layout-26 + output registers held at their pins (scan outputs included),placement + tree + global route,-0.147,-0.4,-0.290 (flow),0,not run,,tree -0.403 ns; chain tail registers drawn to the scan_out pins
layout-28,2026-12-25,fce96cc on 051d2b7's synthesis (port buffers and output registers at their pins; band clock roots; setup repair after global routing),placement + tree + global route,-0.788,,-0.765 (flow),0,not run,,placed -0.270 (TNS -1.2); tree -0.614 ns; -0.500 ns after setup repair; hold repair stopped with RSZ-0064
layout-28b,2026-12-25,layout-28's placement + band roots moved one measured step at a time (1284095),clock tree + global route (stopped in hold repair),-0.849,,-0.732 (hold repair running),0,not run,,tree -0.257 ns; first route -0.791 ns; band medians +0.05 to +0.25 ns from the others; register median insertion delay +0.41 ns
layout-28d,2026-12-25,layout-28's global route (fce96cc),detailed route passes 0-1 (trial),,,,0 (27983 with the layer reserve from signoff help closing),339211 after pass 0,,Metal2 shorts 136845; reserve overflow at the tile channel mouths and over macros and the notch
layout-29,2026-12-25,layout-28b's tree + setup repair inside the incremental route and delay cells for hold (18bf943 without held legalization),global route stage,-0.683,-7.9,-0.215 (flow),0,not run,,-0.186 after setup repair; legalizing every cell after hold repair lost the repair
layout-29c,2026-12-25,layout-28b's tree + 18bf943 (held legalization; delay cells before and after hold repair),global route stage,-0.183,-2.9,-0.141 (flow),0,not run,,-0.164 after setup repair; read back -0.297 setup and +0.025 hold
layout-30,2026-12-25,layout-28b's floorplan + PLACE_DENSITY 0.60,placement (stopped),,,,,,,DPL-0017 on a fixed macro at detailed placement; not traced
layout-29n,2026-12-25,layout-29c's global route (18bf943),detailed route pass 0 (trial; stopped after it),-0.297 (read back),-1.6,0.025 (read back),0,345241 after pass 0,,1 h 51 min on 7 threads; Metal2 shorts 139313
layout-29r,2026-12-25,layout-29c's database routed again with Metal2 and Metal3 half kept back in the hub,global route + detailed route pass 0 (trial; stopped after it),-0.730 (read back; no repair),-8.1,-0.289 fast (read back),0,294348 after pass 0,,1 h 31 min on 7 threads; Metal2 shorts 88891; Metal4 and Metal5 shorts doubled
layout-33,2026-12-25,layout-28b's tree + b1df5f2's clock-rule order (without its retry wrapper),global route stage,-0.167,-0.2,0.079 (flow; read back the same),0,not run,,82 -> 40 min stage; hold repair 1160 iterations; layout-29c read back with the rule off gives its stage figures
layout-31,2026-12-25,layout-28's floorplan + PLACE_DENSITY 0.52 + hub reserve set before the first route + b1df5f2's clock-rule order (without its retry wrapper),placement + tree + global route stage + detailed route passes,-0.545,-0.9,0.076 (flow),0,231834 after pass 0; 123238 after pass 1; 110101 after pass 2; 62033 after pass 3,,placed -0.948 (TNS -14.3); pass 0 53 min on 8 threads; three endpoints miss (sched rq_ready x2; fill)
layout-32,2026-12-25,layout-31 with the north-west tiles 87 rows higher and PLACE_DENSITY 0.50 (trial floorplan); b1df5f2's hook in draft (same steps),placement + tree + global route stage + detailed route pass 0,-0.411,-3.0,0.091 (flow),0,186275 after pass 0,,placed -1.036 (TNS -11.5); GRT-0229 in the setup repair on four runs; the fourth routed every net again and went on
layout-34,2026-12-25,RTL 9a1ebc9 in draft (readys reworked; port ready registers without keep) + density 0.52 + hub reserve,placement (stopped in repair),-6.279 (during repair),not run,not run,not run,not run,,fill head_q to fill_done -8.586 before repair; port ready registers merged into their copies by synthesis
layout-35,2026-12-25,layout-34 + per-bank fill head and phase copies,placement (stopped in repair),-3.3 (during repair),not run,not run,not run,not run,,head_q merged into bank 0's copy; -6.485 before repair
layout-36,2026-12-25,layout-35 + keep on the fill queue registers,placement (stopped in repair),-3.56 (during repair),not run,not run,not run,not run,,FIFO read pointer to shift_value_q -6.620 before repair; beat registers 1.1 mm from the FIFO
layout-37,2026-12-25,layout-36 + beat registers held beside the FIFO (flow of 5b98c43 in draft),placement + tree + global route stage,-0.967,-12.8,0.065 (flow),0,not run,,placed -1.015 (TNS -66.9); -0.190 after the setup repair; first-route hold -1.754 at the south arm's top SRAM inputs; 814 delay cells + hold repair (+0.9% area); legalization up to 98 um
layout-38,2026-12-25,layout-37 + per-bank track copies,placement + tree + global route stage (stopped in the hold repair),-0.563 (after setup repair),-5.2,-1.393 (first route),0,not run,,placed -1.424 (TNS -17.5) at the fill issue to the banks' phase copies
layout-39,2026-12-25,RTL 64bc444 (limit registered) + flow 5b98c43 in draft,placement + tree + global route stage,-1.123,-3.5,0.069 (flow),0,not run,,placed -0.777 (TNS -2.7); tree -0.831; worst u_fill.limit_q at the stage; ready registers +0.06/+0.14 placed in layout-38
route-steps-1,2026-12-25,layout-31's databases (flow 60241f4) with single-step detailed routing,detailed route trials,,,,,601 in the first half of a pass over every net (8 maze rounds) from the pass-0 route,,stock pass 1 left 123238; restart needs an empty violation pass then a pass over every net; fresh start and deadline save tested
layout-40,2026-12-25,RTL 07dbfd4 + flow 5b98c43 + tile regions on whole rows (4365a5b),placement + tree + first global route (stopped in the stage's repair),-21.409 (first global route),-1217.7,-1.672 (first global route),1404,not run,,placed -0.164 (TNS -0.4); tree -0.414 / hold -0.402; the first placement stopped with DPL-0017 on a tie cell at a region corner; 17.07 m of wire
layout-39r,2026-12-25,layout-39's global route through make and flow/detail_route_steps.tcl (b5a8c22),detailed route pass 0 (saved at the deadline),,,,,239348 after pass 0,,2184 s on 10 threads; saved before pass 1 and stopped as written
layout-41,2026-12-26,RTL 07dbfd4 + flow 4365a5b (commit 3d2defd),placement + tree + first global route (stopped),not read,not read,not read,1404,not run,,placed -0.164 (TNS -0.4) as layout-40; overflow in the hub's north-west corner; with the hub reserve ended 250 um below the north-west macros the same tree routes with 0 overflow and 15.89 m (trial)
layout-42,2026-12-26,RTL c05b18f (mends) + flow 0059d3e,placement + tree + global route stage (+ detailed route pass 0),-0.387,-2.0,0.023 (flow),0,269045 after pass 0 (saved),,placed +0.080 (TNS 0); tree -0.451 / hold +0.030; first route 15.44 m and -1.053 before repair; incremental router stopped twice in the setup repair (GRT-0229/0228); 494 hold delay cells; worst u_fill.fill_done
layout-42s,2026-12-26,layout-42 first-pass route + clock-gate join and net rename of b5511cf,partial sign-off (no drc/lvs/routing/gatesim),-1.681,-332,-0.246 (fast),0,269045 router violations (first pass),2042922,signoff --only: 15 passed; clocks/electrical/slack/antenna open; route ECO trial (a452a98) -1.229 / TNS -13.3 / hold -0.008 before routing its changes
layout-43,2026-12-26,RTL c05b18f + flow a452a98 (from layout-42 floorplan),placement + tree + global route stage + detailed route pass 0 (saved),-0.047,-0.1,0.050 (flow),0,273393 after pass 0 (saved),2068258,capacitance x1.12 slow / x0.88 fast in every stage; placed -0.170 (TNS -0.3); tree -0.902 / hold -0.255; first route -1.154 (TNS -17.7) 15.45 m; no router stop; 349 hold delay cells; 6 clock-gate copies without a clock (tree builder)
layout-42r,2026-12-26,layout-42 route continued through make (flow f3ef07b),detailed route passes 1 to 20 (saved before pass 21),not read,not read,not read,0,284 after pass 20 (saved),,restart pass over every net 269045 -> 1139 in 2 h 1 min on 10 threads; 670 after pass 4; 330 after pass 15; 580 after the every-net pass 16; 284 after pass 20
revb-window-1,2026-12-26,c05b18f + rev B patch of dcc3987,bench and model comparison,,,,,,,early-stall change held to cycle w + 4; late and one-flop-synchronizer designs fail both checks
layout-43r,2026-12-26,layout-43 route continued through make (flow 28f4025),detailed route pass 1 (restart over every net); stopped by hand in pass 2,not read,not read,not read,0,1173 after pass 1,,273393 -> 1173 in 2 h 3 min on 12 threads; the first-pass save is kept
layout-42e,2026-12-26,layout-42 route after pass 20 (flow 28f4025 and 77f9bd9),route ECO tried; fill + final + GDS without it; whole sign-off,-1.607,-322.5,-0.007 (fast),0,284 (router) / 21991+ (read back),2042922,route ECO sizing -0.352 / hold +0.052 (not routed: its detailed route rose to 119620 violations); read back 1157 open nets (clock nets); LVS 1113 opens 1750 shorts; clocks pass
layout-44g,2026-12-26,layout-43 tree (RTL c05b18f) + flow a745fa0 without the clock double-width rule (trial copy),global route stage,-0.013,-0.0,-0.023 (flow),0,not run,2086455,1462 hold delay cells (layout-43: 349); trial only
layout-45,2026-12-27,RTL c05b18f + flow 1920211 (no non-default rule) from a clean checkout,placement + tree + global route stage + detailed route passes 0 and 1 (saved),-0.125,-0.2,-0.030 (flow),0,106349 after pass 1 (saved),2101875,tree -0.902 / hold -0.255; first route -1.076 (TNS -16.9) hold -0.723; 2064 hold delay cells (19 endpoints left); pass 0 124549 in 27.5 min and pass 1 in 98 min on 13 threads (layout-43 pass 0: 273393); save reads back unchanged; utilization 52.6% over the L
layout-46,2026-12-27,RTL c05b18f + flow 4a5ca81 with the north-west tiles at the top edge (commit d456c6b's floorplan) at density 0.46,placement + tree + global route stage + detailed route pass 0 (saved),-2.265,-94.2,+0.011 (flow),58 (first route),97900 after pass 0,2101995,placed -2.861 before repair; tree -1.549 / +0.043 (rebuffer chain); first route -1.594 hold -2.190 (SRAM clock leaf across two south channels); 1847 hold delay cells; pass 0 in 38.4 min on 6 threads (layout-45: 124549)
layout-46b,2026-12-27,as layout-46 at density 0.40,placement + tree; global route stage stopped,-2.651 (first route),-362.1,-1.274 (first route),34 (first route),not run,,placed -4.565 before repair and -1.347 after; tree -1.306 / +0.037; the router stopped in the setup repair (GRT-0228) and the run was stopped
layout-47,2026-12-27,RTL c05b18f + flow d456c6b (global route stage with a0db42f) from a clean checkout,placement + tree + global route stage + detailed route pass 0 (saved),-0.097,-0.2,+0.003 (flow),29 (first route),89354 after pass 0,2097002,placed -0.825 after repair; tree -0.839 / +0.031; first route -1.372 hold -0.252; 411 hold delay cells; utilization 52.5% over the L (only floorplan-check miss); rev B chain 7 (699)
layout-49,2026-12-27,RTL c05b18f + flow a451cd3 (haul repeaters moved out of the north-west channel mouths) from a clean checkout,placement + tree + global route stage (hung in its setup repair; stopped),-0.261 (stage repair iteration 150),-2.8,-0.237 (first route),36 (first route),not run,,tree -0.841 / +0.036; first route -1.074 (TNS -14.5); lower 190 um of tiles 0-2 46-48% (layout-48 53-59%) and tile 3 78.2% (88.9%); repair stuck in the parasitic estimate at 36.5 GB; repeats on one thread; change taken out (67f1e15)
layout-48,2026-12-27,RTL c05b18f + flow a755dad (as layout-47) from a clean checkout on a new machine,placement + tree + global route stage + detailed route passes 0 to 24 (antenna round stopped),-0.097 (flow),-0.2,+0.003 (flow),29 (first route),85 after pass 24,2097002,repeats layout-47 to pass 0 (89354); restart pass over every net 621 in 33 min on 14 threads; 85 after pass 24 (12.88 m); the stage's antenna round rerouted every net (79427 after its first pass) and was stopped
layout-48t,2026-12-27,layout-48 route after pass 24 + fill + final + GDS (trial copy; no antenna round; no route ECO),whole sign-off (timing groups in one run; goals/routing/lvs/drc/record again with --only),-0.864,-14.65,-0.049 (fast),0,see runs/layout-48.rst,2097002,parasitics complete (no open net); 76 setup endpoints; 35 slew and 3 capacitance pins; port skew 0.633 ns; 842 antenna nets; power 179 mW; IR 0.26%; rev B ECO edit: chain 7 700 flops and a leaf of 8 sinks with 149 cells; its detailed route stopped
layout-48c,2026-12-27,layout-48 global route database routed again in one session (flow 91d13be = a755dad),detailed route passes 0 and 1 (saved; not continued),,,,29 (first route),54664 after pass 1 (89354 after pass 0),2097002,pass 1 (every net) counted the first pass's markers in one session where the restart after a save had counted 519 to 640; the earlier restart counts were low
layout-50,2026-12-28,RTL c05b18f + flow of layout-48 with the route stage's antenna rounds taken out, from an empty build folder,placement + tree + global route stage + detailed route passes 0 to 3 in one session (stopped in pass 4; no database),-0.097 (flow),-0.2,+0.003 (flow),29 (first route),34296 after pass 3,2097002,repeats layout-48 to pass 1 (89354 and 54664); pass 2 38232 in 3058 s and pass 3 34296 in 3047 s on 14 threads; about 50 min a pass so 24 passes do not fit a session
