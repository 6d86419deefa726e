# Siquijor-SOS rev B: the early-stall ECO on the routed rev A database
include = "signoff/sos_eco.limits.toml"
design = "designs/sos_revb.json"
# The full-size layout needs more time than the default tool time-outs
patience = 3

[decks]
# Leave out the kit's extra DRC rule decks, as for rev A
extra_rules = false

# The database: -D stage=6_0_eco_grt judges the logic of the ECO before its
# detailed route
[vars]
stage = "6_final"

# The synthesis of the patched RTL (make eco-synth) and the ECO's layout (make eco)
[files]
synth = "build/flow/results/ihp-sg13g2/sos/revb/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sos/revb/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/sos/revb/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/sos/base/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
# The early-stall flop is the one sink that the clock tree gains. The new
# gates stand on sites that fillers held, so no cell of rev A moves.
except = ["u_fill.early_stall$_DFF_PN0_"]
reason = "rev B adds the early-stall flop on a clk leaf of 7 sinks"

# The ECO's own bound on its size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

# Throughput of the rev B run (early stall set, 24-cycle column latency)
[[goal]]
figure = "bench_max_set_cycles"
max = 2191

[[mode]]
name = "func"
sdc = ["constraints/sos_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sos_shift.sdc"]

# Ports that the specification gives no budget: clocks, resets and test
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[timing.port]]
name = "chan_clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The functional budgets hold in scan shift too
[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "hd_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q", "u_fifo.read_gray_q", "u_fifo.write_bin_q", "u_fifo.read_bin_q"]
reason = "FIFO pointers, Gray coded, each through a two-flop sos_sync in the reading domain; synthesis merges each pointer's top Gray bit with the top bit of its binary count, so the binary registers are named too"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.req_q", "u_fifo.ack_q", "u_fifo.tick_count_q"]
reason = "reset handshake: each side's out-of-reset level, and bit 3 of the channel side's cycle count that times the main side's wait, each through a two-flop sos_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, written on chan_clk and read on clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "chan_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through sos_rst_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "chan_rst_n"]
modes = ["shift"]
reason = "test_mode hands the raw resets to the flops, which the tester holds inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "sos_sched"
text = ["col_cross[b] && col_cross_slot[b] == row_two_slot"]
reason = "A row read that takes an entry marks the column tracker one cycle later, when the row's position two ahead is the read's position k + 3. In one bank the words of row positions k and k + 3 lie in segments that differ by 1 or 2 modulo 4, so their column slots never match and this bypass is never taken."
