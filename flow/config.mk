# Siquijor-SOS flow settings

export DESIGN_NAME = sos_top
export DESIGN_NICKNAME = sos
export PLATFORM = ihp-sg13g2

# Sources
RTL_ORDER = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export VERILOG_FILES ?= $(if $(RTL_ORDER),$(RTL_ORDER),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/sos_flow.sdc
export FLOW_SDC = constraints/sos_flow.sdc

# Kit views: SRAM macros from the PDK, slow and fast corners
PDK_ROOT ?= /opt/pdk
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
# Layer parasitics scaled to the sign-off corners (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The delay-oriented ABC script runs under ABC_AREA, and the buffers that
# either script leaves are stripped again at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
# Each bank tile is mapped as a module of its own, so that its ports stay
# nets, and is flattened into the top before the netlist is written.
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export SYNTH_SCRIPT = flow/synth.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export IO_CONSTRAINTS = flow/pins.tcl
# Pins at least five tracks apart
# The pin placer packed each 256-bit port word at the tracks' own pitch
# into the part of its range nearest its cells, the row port's 512 data
# pins into 480 um of the west edge, and the cells at the pins then filled
# 70% to 90% of the squares beside them (run layout-46).
export PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl


# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/global_place_skip_io_post.tcl
export PRE_GLOBAL_PLACE_TCL = flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
# The ports are buffered in the PRE hook instead, so that the buffers can be
# held at their pins (flow/port_buffers.tcl).
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = flow/resize_pre.tcl
# Repair and clock buffers that stand in a tile channel join its fence
# before each legalization.
export PRE_DETAIL_PLACE_TCL = flow/tile_fences.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_post.tcl
# With the tile channels closed to them, the hub's cells fill 47% of the
# free rows at global placement (GPL-0019). At a target density of 0.70 the
# placer left a sixth of the hub empty and over half of its 50 um squares
# above 70%, and the first detailed-route pass ended with 345,241
# violations (run layout-29n). At 0.52, with the hub's Metal2 and Metal3
# reserve below, it ended with 231,834 (run layout-31). The tree and the
# repairs then add half as much area again in the hub, which took its
# squares from 52% at global placement to 59% on average and over 80% below
# the mouths (run layout-45). With the north-west tiles at the top edge the
# hub has room for 0.46; at 0.40 the placed WNS before repair was -4.565 ns
# against -2.861 ns, and the global route stage started at -2.651 ns
# (run layout-46b).
export PLACE_DENSITY = 0.46
# Timing-driven placement stopped with RSZ-2008 (wire step options empty,
# on _123770_/Y) while the hub copies stood stacked on one point; they now
# stand in an array (flow/hub_copies.tcl). With the array, its first
# design repair (at overflow 0.63, one thread) had not ended after 20
# minutes in run layout-10, against 5 in the run that stopped, so it stays
# off.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Design-rule repair leaves a fifth of each limit for routing, which put
# 322 fF on a size-1 gate where placement had estimated less (run layout-6).
# The transition limit is the flow SDC's 1.5 ns. No wire length is set: at
# 1,000 um repair strung buf_8 repeaters 130 um apart along the long nets
# and the placed WNS fell by 0.8 ns (run repair-1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Cells that global placement leaves in the halo east of the north-west arm
# lie about 300 um from a free site, beyond the default search of 500 sites
# and 100 rows, and in a clock-tree trial on layout-9 the tree put 18
# buffers on the core's top edge, 664 um above the nearest free row while
# the rows above the north-west tiles were blocked. These limits are in
# microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 700}
# The stock placement improvement after legalization stops with "bad
# optional access" on this floorplan, after reporting 710 overlaps and 443
# cells off their sites that check_placement does not find on the same
# legalized placement. It only shortens wires, so it is left out.
export ENABLE_DPO = 0

# Clock tree and repair
# Leaves of at most 7 sinks keep one free load on every clk leaf under the
# kit's fanout limit of 8, so the rev B flop can join any leaf near it.
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 600
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Timing repair runs in the hook, after the constraints are read again with
# the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
# Repair sizes and buffers but clones no gates, as in layout-43's stages
export SKIP_GATE_CLONING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
# With the tiles mapped as modules, global routing of the tree database
# ended with no overflow after 16 of 20 congestion iterations, in 4 minutes
# (run layout-19). It is still allowed to end with overflow, so that a run
# that misses shows where. Antenna repair here reroutes each changed net
# incrementally, which ran for over an hour after 929 diodes without ending
# while the overflow stayed, so it is skipped. The stage's own timing
# repair runs inside the incremental router, which stopped with GRT-0229 on
# layout-19g, so it is skipped too, and the POST hook repairs setup and
# hold instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair in the global route stage stays off: in runs layout-5 and
# layout-6 it inserted 1,344 diodes and then stopped with GRT-0232
# (congestion too high) in its own incremental route, after 80 minutes.
# Antennas are repaired after detailed routing instead, where each round of
# diodes is followed by another detailed route.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Detailed routing runs to at most 24 passes. Layout-6 started over 2,834
# global-route overflows and left 1,504 violations after 8 passes; with no
# overflow (layout-19) it is given 24.
export DETAILED_ROUTE_END_ITERATION = 24
export POST_DETAIL_ROUTE_TCL = flow/detail_route_post.tcl

# Finishing
# Fill without decap cells, which break the kit's rules beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
