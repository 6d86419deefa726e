# Siquijor-SOS ports and clock crossings

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk chan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set channel_clock [at_mean_arrival chan_clk]

# Row decoder ports
set_input_delay {*}$main_clock -max 2.9 [get_ports -filter "direction == input" row_*]
set_input_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == input" row_*]
set_output_delay {*}$main_clock -max 2.9 [get_ports -filter "direction == output" row_*]
set_output_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == output" row_*]

# Column decoder ports
set_input_delay {*}$main_clock -max 3.6 [get_ports -filter "direction == input" col_*]
set_input_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == input" col_*]
set_output_delay {*}$main_clock -max 3.6 [get_ports -filter "direction == output" col_*]
set_output_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == output" col_*]

# Hard decisions
set_input_delay {*}$main_clock -max 2.9 [get_ports -filter "direction == input" hd_*]
set_input_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == input" hd_*]
set_output_delay {*}$main_clock -max 2.9 [get_ports -filter "direction == output" hd_*]
set_output_delay {*}$main_clock -min 0.0 [get_ports -filter "direction == output" hd_*]

# Detector stream on chan_clk
set_input_delay {*}$channel_clock -max 5.5 [get_ports -filter "direction == input" det_*]
set_input_delay {*}$channel_clock -min 0.0 [get_ports -filter "direction == input" det_*]
set_output_delay {*}$channel_clock -max 5.5 [get_ports -filter "direction == output" det_*]
set_output_delay {*}$channel_clock -min 0.0 [get_ports -filter "direction == output" det_*]

# Test controls
set_input_delay {*}$main_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {scan_en test_mode}]

# Scan chains 0 to 17 shift on clk
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$main_clock -max 2.0 $main_scan_in
set_input_delay {*}$main_clock -min 0.0 $main_scan_in
set_output_delay {*}$main_clock -max 2.0 $main_scan_out
set_output_delay {*}$main_clock -min 0.0 $main_scan_out

# Scan chains 18 and 19 shift on chan_clk
set_input_delay {*}$channel_clock -max 2.0 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$channel_clock -min 0.0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$channel_clock -max 2.0 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$channel_clock -min 0.0 [get_ports {scan_out[18] scan_out[19]}]

# Clock crossings
# The clocks are asynchronous and meet only in the detector FIFO. Each
# crossing below gets a maximum delay of one main clock period (7.30 ns, the
# faster clock) from launch to capture, and no hold check. A Gray pointer
# then settles within one main cycle, so its synchronized copy lags the
# source by at most one code step. The synchronizer bounds start from the
# source clock, not from named registers, because synthesis merges the top
# bit of each Gray pointer with the top bit of its binary count.
set main_period [get_property [get_clocks clk] period]

# Write pointer into the main clock domain
set_max_delay $main_period -ignore_clock_latency -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_write_pointer_sync.stage1_q*}]
# Write pointer, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_write_pointer_sync.stage1_q*}]

# Read pointer into the channel clock domain
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_fifo.u_read_pointer_sync.stage1_q*}]
# Read pointer, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_fifo.u_read_pointer_sync.stage1_q*}]

# Reset handshake: the main side's request into the channel domain
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_fifo.u_req_sync.stage1_q*}]
# Reset request, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_fifo.u_req_sync.stage1_q*}]

# Reset handshake: the channel side's acknowledge into the main domain
set_max_delay $main_period -ignore_clock_latency -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_ack_sync.stage1_q*}]
# Reset acknowledge, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_ack_sync.stage1_q*}]

# Reset handshake: the channel side's cycle count bit into the main domain
set_max_delay $main_period -ignore_clock_latency -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_tick_sync.stage1_q*}]
# Cycle count bit, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks chan_clk] -to [get_cells {u_fifo.u_tick_sync.stage1_q*}]

# FIFO words, read on the main clock. A word is written at least one
# synchronizer delay before the write pointer that exposes it reaches the
# reader, so the same bound holds its read path.
set_max_delay $main_period -ignore_clock_latency -from [get_cells {u_fifo.g_entry*}] -to [get_clocks clk]
# FIFO words, no hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_fifo.g_entry*}] -to [get_clocks clk]

# Asynchronous resets
# rst_n and chan_rst_n are asserted asynchronously and released through a
# reset synchronizer in each domain. The same one-period bound holds their
# release, so every synchronizer of a domain sees it within one main cycle.
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n chan_rst_n}]
# Asynchronous resets, no hold or removal check against either clock
set_false_path -hold -from [get_ports {rst_n chan_rst_n}]
