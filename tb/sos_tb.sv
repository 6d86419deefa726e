// Siquijor-SOS top-level testbench
`timescale 1ns/1ps

module sos_tb;
  import sos_tb_pkg::*;

  parameter int WIN_DEPTH = 5;

  localparam int TRACKER_DEPTH[2] = '{16, 48};
  localparam int READ_LATENCY = 6;
  localparam int ROW_LATENCY = 8;
  localparam int PAUSE_CYCLES = 600;
  localparam int HANDOVER_PAUSE_CYCLES = 12;
  localparam int HANDOVER_LIMIT = 4;
  localparam int SCAN_CHAINS = 20;
  localparam int CHAN_ACK_HOLD = 8;
  localparam int FIFO_WORDS = 16;
  localparam realtime SAMPLE_GUARD = 0.1;
  localparam realtime DRIVE_DELAY = 0.5;

  // Every clk edge lies on a multiple of 25 ps, the gcd of 7,300 and 15,625 ps. A chan_clk phase of 1,007 ps
  // keeps its rising edges at least 7 ps and its falling edges at least 6 ps away from every clk edge.
  localparam realtime CHAN_PHASE = 1.007;
  localparam realtime CHAN_HIGH = 7.812;
  localparam realtime CHAN_LOW = 7.813;

  // Ports
  logic clk;
  logic rst_n;
  logic row_rq_valid;
  logic row_rq_ready;
  logic row_rd_valid;
  logic [255:0] row_rd_data;
  logic [7:0] row_rd_idx;
  logic row_wb_valid;
  logic row_wb_ready;
  logic [255:0] row_wb_data;
  logic col_rq_valid;
  logic col_rq_ready;
  logic col_rd_valid;
  logic [255:0] col_rd_data;
  logic [7:0] col_rd_idx;
  logic col_wb_valid;
  logic col_wb_ready;
  logic [255:0] col_wb_data;
  logic hd_valid;
  logic hd_ready;
  logic [63:0] hd_data;
  logic hd_last;
  logic chan_clk;
  logic chan_rst_n;
  logic det_valid;
  logic det_ready;
  logic [63:0] det_data;
  logic det_tag;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sos_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_rq_valid (row_rq_valid),
    .row_rq_ready (row_rq_ready),
    .row_rd_valid (row_rd_valid),
    .row_rd_data  (row_rd_data),
    .row_rd_idx   (row_rd_idx),
    .row_wb_valid (row_wb_valid),
    .row_wb_ready (row_wb_ready),
    .row_wb_data  (row_wb_data),
    .col_rq_valid (col_rq_valid),
    .col_rq_ready (col_rq_ready),
    .col_rd_valid (col_rd_valid),
    .col_rd_data  (col_rd_data),
    .col_rd_idx   (col_rd_idx),
    .col_wb_valid (col_wb_valid),
    .col_wb_ready (col_wb_ready),
    .col_wb_data  (col_wb_data),
    .hd_valid     (hd_valid),
    .hd_ready     (hd_ready),
    .hd_data      (hd_data),
    .hd_last      (hd_last),
    .chan_clk     (chan_clk),
    .chan_rst_n   (chan_rst_n),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .det_tag      (det_tag),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Run options
  string test_name;
  realtime clk_period = period_from_plusargs();
  int column_latency;
  int cycle_limit;

  function automatic realtime period_from_plusargs();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      return period_ns;
    return 7.30;
  endfunction

  // Clocks
  bit chan_running = 1'b1;
  event chan_sample;

  initial begin
    clk = 1'b0;
    #(clk_period / 2.0);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // A stopped chan_clk stays low and keeps its phase. Its cycles are judged just before each rising edge.
  initial begin
    bit edge_coming;
    chan_clk = 1'b0;
    #(CHAN_PHASE - SAMPLE_GUARD);
    forever begin
      edge_coming = chan_running;
      if (edge_coming)
        ->chan_sample;
      #(SAMPLE_GUARD);
      if (edge_coming)
        chan_clk = 1'b1;
      #(CHAN_HIGH) chan_clk = 1'b0;
      #(CHAN_LOW - SAMPLE_GUARD);
    end
  end

  // Driven inputs, applied just after the edge that starts their cycle
  logic drive_rq_valid[2];
  logic drive_wb_valid[2];
  port_word_t drive_wb_data[2];
  logic drive_hd_ready;
  logic drive_rst_n;
  logic drive_det_valid;
  logic drive_det_tag;
  logic [63:0] drive_det_data;
  logic drive_chan_rst_n;

  // Values in force during the cycle being judged
  logic cur_rq_valid[2];
  logic cur_wb_valid[2];
  logic cur_hd_ready;
  logic cur_det_valid;
  logic cur_det_tag;
  logic [63:0] cur_det_data;

  // Scoreboard state (clk domain)
  int cycle;
  bit failed;
  int mismatches;

  bit main_reset;
  int reset_release_cycle;

  bit active_valid;
  DataSet active;
  int active_bank;
  int swap_cycle;
  bit decode_ended;
  int decode_end_cycle;
  int sets_swapped;
  word_t image[WORDS];

  int reads_made[2];
  int wb_accepted[2];
  int wb_issued[2];
  int returned[2];
  int tracker[2][$];
  port_word_t wb_buffer[2][$];
  bit outstanding[2][WORDS];

  bit entry_valid[WORDS];
  word_t entry_base[WORDS];
  int entry_change[WORDS][8];
  int entry_writes[WORDS];
  int entry_first_side[WORDS];
  int occupancy[8];
  int tracker_last_written[2];

  typedef struct {
    int due;
    int position;
    port_word_t data;
  } response_t;
  response_t responses[2][$];

  DataSet ready_sets[$];
  Readout readouts[$];
  Readout bank_readout[2];

  typedef struct {
    int available;
    int set_id;
    int position;
    logic [63:0] data;
  } beat_t;
  beat_t hd_beats[$];
  int sets_read_out[$];

  // Expected outputs for the cycle being judged
  bit exp_rq_ready[2];
  bit exp_wb_ready[2];
  bit exp_rd_valid[2];
  port_word_t exp_rd_data[2];
  int exp_rd_idx[2];
  bit exp_hd_valid;
  logic [63:0] exp_hd_data;
  bit exp_hd_last;

  // Column held back only by the row's claim on a shared word in a full bank
  bit joint_full_hold;

  // A lone read by either side that would change the other side's next ready, with and without that read
  bit read_turns_ready[2];
  bit ready_if_read[2];
  bit ready_if_idle[2];

  // Events seen by the scoreboard
  int count_joint_first;
  int count_joint_mid;
  int count_forward;
  int count_both_writebacks;
  int count_merge;
  int count_bank_pair;
  int count_read_and_writeback;
  int count_blocked;
  int count_window_stall;
  int count_reserve_stall;
  int count_handover;
  int count_order_changed;
  int count_yields[2];
  int count_row_idle_for_column;
  int count_column_after_idle;
  int count_turned[2];
  bit turned_seen[2][4];
  bit last_read_seen[2][8];
  bit last_read_ahead[2];
  int largest_occupancy;
  int set_cycles[$];

  // Independent latency check: accepted reads seen at the ports, six deep
  bit accepted_history[2][READ_LATENCY];

  // Decoder models
  typedef struct {
    int eligible;
    port_word_t data;
  } writeback_t;
  writeback_t decoder_queue[2][$];
  response_t decoder_codeword[2][$];
  bit decoder_gaps[2];
  bit writeback_gaps[2];
  bit even_gaps;
  bit slow_row_writebacks;
  bit watch_lone_reads;
  bit yield_to_reads;
  bit row_idles_for_column;
  bit column_read_before;
  bit row_idled_for_column;
  bit row_idle_offers_writebacks;
  bit vary_last_reads;
  int pause_at_read[2];
  int pause_set[2];
  bit pause_hold[2];
  int pause_end[2];
  int hold_until[2];
  int hold_read[2];
  int other_reads_at_pause[2];
  bit other_went_on[2];
  bit handover_armed;
  int handover_pauses;
  int handover_end;
  typedef enum {SETUP_OFF, SETUP_ROW_WAITS, SETUP_COLUMN_WAITS, SETUP_DONE} setup_t;
  setup_t handover_setup;
  int setup_set;
  int setup_column_reads;
  int setup_row_reads;
  int setup_timeout;

  // Channel side state (chan_clk domain)
  int chan_cycle;
  int beat_count;
  int held_iterations;
  int held_tracks;
  bit held_early;
  DataSet filling;
  bit discarding;
  int next_set_id;
  int chan_low_stretch;
  int longest_chan_low;

  // Reset windows seen from the chan_clk side
  realtime main_fall_time;
  realtime main_rise_time;
  bit main_flush_open;
  int edges_since_main_fall;
  int edges_since_main_rise;
  int edges_since_chan_release;
  bit report_next_accept;

  // rst_n pulses shorter than a cycle, and the cycles in which rst_n was low at any time
  realtime request_rst_pulse;
  realtime rst_pulse_width;
  bit rst_low_seen;

  // det_ready as seen at each chan_clk edge, and what can explain a fall
  bit det_ready_before;
  bit chan_reset_seen;
  int words_since_rise;
  int det_ready_rise_cycle;
  int det_ready_rises;

  // Detector stream_plan
  typedef enum {OP_CONFIG, OP_SET, OP_IDLE, OP_WAIT_READOUT, OP_GATE} op_kind_t;
  typedef struct {
    op_kind_t kind;
    logic [63:0] value;
    int insert_at;
    logic [63:0] insert_word;
  } op_t;
  op_t stream_plan[$];
  int op_index;
  int op_beat;
  int op_set_id;
  int op_idle;
  bit op_inserted;
  int set_ordinal;
  int gates_opened;
  int completed_ids[$];

  // Hard-decision receiver
  int hd_hold_from;
  int hd_hold_until;
  bit hd_random;

  // Reporting
  function automatic void mismatch(string port, string expected, string seen, string rule);
    $display("BENCH FAIL cycle %0d %s expected %s seen %s (%s)", cycle, port, expected, seen, rule);
    failed = 1'b1;
    mismatches++;
  endfunction

  function automatic void bench_error(string text);
    $display("BENCH FAIL cycle %0d %s", cycle, text);
    failed = 1'b1;
    mismatches++;
  endfunction

  function automatic string side_name(int side);
    return side == ROW_SIDE ? "row" : "col";
  endfunction

  // Port trace for the reference model (+trace), on standard output because the bench writes no files.
  // Each line from the first cycle with rst_n high is "trace" followed by the cycle number in decimal and these
  // fields in hex: rst_n (0 in a cycle in which it was low at any time), row_rq_valid, row_rq_ready, row_rd_valid, row_rd_idx, row_rd_data, row_wb_valid,
  // row_wb_ready, row_wb_data, the same eight for col_*, hd_valid, hd_ready, hd_data and hd_last.
  bit trace_on;
  bit trace_started;

  function automatic void trace_cycle();
    if (!trace_on || !(trace_started || rst_n === 1'b1))
      return;
    trace_started = 1'b1;
    $display("trace %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, !rst_low_seen,
             row_rq_valid, row_rq_ready, row_rd_valid, row_rd_idx, row_rd_data, row_wb_valid, row_wb_ready, row_wb_data,
             col_rq_valid, col_rq_ready, col_rd_valid, col_rd_idx, col_rd_data, col_wb_valid, col_wb_ready, col_wb_data,
             hd_valid, hd_ready, hd_data, hd_last);
  endfunction

  // Fold a data set's words into 64 bits, to compare the generator with the reference model's
  function automatic logic [63:0] image_digest(DataSet data_set);
    logic [63:0] digest = '0;
    for (int index = 0; index < WORDS; index++)
      digest ^= mix64({32'(index), data_set.words[index]});
    return digest;
  endfunction

  // Scoreboard: reset
  function automatic void clear_main_state();
    active_valid = 1'b0;
    active = null;
    decode_ended = 1'b0;
    ready_sets.delete();
    readouts.delete();
    bank_readout[0] = null;
    bank_readout[1] = null;
    hd_beats.delete();
    foreach (occupancy[bank])
      occupancy[bank] = 0;
    handover_end = -1;
    exp_hd_data = '0;
    exp_hd_last = 1'b0;
    for (int side = 0; side < 2; side++) begin
      reads_made[side] = 0;
      wb_accepted[side] = 0;
      wb_issued[side] = 0;
      returned[side] = 0;
      tracker[side].delete();
      wb_buffer[side].delete();
      responses[side].delete();
      decoder_queue[side].delete();
      decoder_codeword[side].delete();
      pause_end[side] = -1;
      hold_until[side] = -1;
      exp_rd_data[side] = '0;
      exp_rd_idx[side] = 0;
      for (int index = 0; index < WORDS; index++)
        outstanding[side][index] = 1'b0;
      foreach (accepted_history[side][stage])
        accepted_history[side][stage] = 1'b0;
    end
    foreach (entry_valid[index])
      entry_valid[index] = 1'b0;
  endfunction

  // Scoreboard: swap
  function automatic bit swap_possible();
    return ready_sets.size() > 0 && (!active_valid || decode_ended);
  endfunction

  function automatic int target_bank();
    return active_valid ? 1 - active_bank : 0;
  endfunction

  // Latest cycle for the swap of the oldest complete set. The last beat reaches the fill 3 cycles after the
  // cycle in which det_* accepted it, behind at most 16 FIFO words taken one a cycle; the last 16 staged
  // words then take at most one cycle each, and the completion and the swap decision one cycle each.
  function automatic int latest_swap();
    int bound = ready_sets[0].last_beat_cycle + 3 + 16;
    Readout previous = bank_readout[target_bank()];
    if (previous != null) begin
      if (previous.last_issue < 0)
        return 1 << 30;
      if (previous.last_issue + 1 > bound)
        bound = previous.last_issue + 1;
    end
    bound = bound + 16 + 2;
    if (active_valid && decode_end_cycle + 3 > bound)
      bound = decode_end_cycle + 3;
    return bound;
  endfunction

  function automatic bit readout_done_before(Readout previous, int at);
    return previous.last_issue >= 0 && at >= previous.last_issue + 1;
  endfunction

  function automatic void swap_in(int at);
    int latest = latest_swap();
    DataSet set = ready_sets.pop_front();
    int bank = target_bank();
    Readout previous = bank_readout[bank];

    // Check the swap against what the fill could have done
    if (at < set.last_beat_cycle + 2)
      mismatch("row_rq_ready", "0", "1", $sformatf("Swap: set %0d swapped in cycle %0d, before its last beat (cycle %0d) could reach the fill",
               set.id, at, set.last_beat_cycle));
    if (previous != null)
      if (!readout_done_before(previous, at))
        mismatch("row_rq_ready", "0", "1", $sformatf("Fill: set %0d swapped in cycle %0d before the readout of set %0d had read every word",
               set.id, at, previous.id));
    if (active_valid && at <= decode_end_cycle)
      mismatch("row_rq_ready", "0", "1", $sformatf("Swap: set %0d swapped in no later than the cycle in which the decode of set %0d ended",
               set.id, active.id));

    active = set;
    active_valid = 1'b1;
    active_bank = bank;
    bank_readout[bank] = null;
    swap_cycle = at;
    decode_ended = 1'b0;
    image = set.words;
    sets_swapped++;
    for (int side = 0; side < 2; side++) begin
      reads_made[side] = 0;
      wb_accepted[side] = 0;
      wb_issued[side] = 0;
      returned[side] = 0;
      tracker[side].delete();
      wb_buffer[side].delete();
      for (int index = 0; index < WORDS; index++)
        outstanding[side][index] = 1'b0;
    end
    foreach (entry_valid[index])
      entry_valid[index] = 1'b0;
    foreach (occupancy[bank_number])
      occupancy[bank_number] = 0;
    $display("cycle %0d: set %0d swapped in (%0d iterations, %0d tracks), %0d cycles after its last beat, latest %0d",
             at, set.id, set.iterations, set.tracks, at - set.last_beat_cycle, latest);
  endfunction

  // Scoreboard: readys for the next cycle
  function automatic void next_readys(bit column_goes_first);
    int position[2];
    bit more[2];
    bit base[2];
    bit blocked[2];
    bit fits[2];
    bit fits_alone[2];
    int need[2][8];
    int joint[8];
    int first = column_goes_first ? COLUMN_SIDE : ROW_SIDE;
    int second = 1 - first;

    joint_full_hold = 1'b0;
    read_turns_ready = '{1'b0, 1'b0};
    for (int side = 0; side < 2; side++) begin
      exp_rq_ready[side] = 1'b0;
      exp_wb_ready[side] = 1'b0;
    end
    if (main_reset || !active_valid)
      return;

    for (int side = 0; side < 2; side++) begin
      exp_wb_ready[side] = wb_buffer[side].size() <= 1 && returned[side] > wb_accepted[side];
      more[side] = reads_made[side] < POSITIONS * active.iterations;
      position[side] = reads_made[side] % POSITIONS;
      base[side] = more[side] && tracker[side].size() < TRACKER_DEPTH[side] && wb_buffer[side].size() <= 1;
      blocked[side] = 1'b0;
      for (int bank = 0; bank < 8; bank++)
        need[side][bank] = 0;
      if (more[side])
        for (int lane = 0; lane < 8; lane++) begin
          int index = access_word(side, position[side], lane);
          if (entry_valid[index])
            blocked[side] = 1'b1;
          if (outstanding[1 - side][index])
            need[side][bank_of(index)] = 1;
        end
    end

    for (int bank = 0; bank < 8; bank++)
      joint[bank] = 0;
    if (more[0] && more[1])
      for (int lane = 0; lane < 8; lane++) begin
        int index = access_word(ROW_SIDE, position[0], lane);
        for (int other = 0; other < 8; other++)
          if (access_word(COLUMN_SIDE, position[1], other) == index)
            joint[bank_of(index)] = 1;
      end

    // Check the first side alone, then the other against its reservation, each only in the banks where its
    // read can take an entry
    for (int side = 0; side < 2; side++) begin
      fits_alone[side] = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        if (need[side][bank] != 0 && occupancy[bank] + need[side][bank] > WIN_DEPTH)
          fits_alone[side] = 1'b0;
    end
    fits[first] = fits_alone[first];
    exp_rq_ready[first] = base[first] && !blocked[first] && fits[first];

    fits[second] = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      int reserve = exp_rq_ready[first] ? need[first][bank] + joint[bank] : 0;
      bit can_take = need[second][bank] != 0 || (joint[bank] != 0 && exp_rq_ready[first]);
      if (can_take && occupancy[bank] + need[second][bank] + reserve > WIN_DEPTH)
        fits[second] = 1'b0;
    end
    exp_rq_ready[second] = base[second] && !blocked[second] && fits[second];

    // Note a column held back only by the row's claim on a shared word in a full bank
    if (first == ROW_SIDE && exp_rq_ready[0] && base[1] && !blocked[1] && fits_alone[1] && !fits[1])
      for (int bank = 0; bank < 8; bank++)
        if (joint[bank] != 0 && occupancy[bank] == WIN_DEPTH)
          joint_full_hold = 1'b1;

    // Count the column-first cycles whose readys differ from the row-first order
    if (first == COLUMN_SIDE) begin
      bit row_alone = base[0] && !blocked[0] && fits_alone[0];
      bit column_behind = base[1] && !blocked[1];
      for (int bank = 0; bank < 8; bank++) begin
        int reserve = row_alone ? need[0][bank] + joint[bank] : 0;
        bit can_take = need[1][bank] != 0 || (joint[bank] != 0 && row_alone);
        if (can_take && occupancy[bank] + need[1][bank] + reserve > WIN_DEPTH)
          column_behind = 1'b0;
      end
      if (row_alone != exp_rq_ready[0] || column_behind != exp_rq_ready[1])
        count_order_changed++;
    end

    // Count why reads are held back
    for (int side = 0; side < 2; side++) begin
      if (base[side] && blocked[side])
        count_blocked++;
      if (base[side] && !blocked[side] && !fits_alone[side])
        count_window_stall++;
    end
    if (base[second] && !blocked[second] && fits_alone[second] && !fits[second])
      count_reserve_stall++;

    // Note the reads that would change the other side's next ready
    if (watch_lone_reads && exp_rq_ready[0] && exp_rq_ready[1])
      for (int reader = 0; reader < 2; reader++) begin
        ready_after_read(reader, position, need, ready_if_read[reader], ready_if_idle[reader]);
        read_turns_ready[reader] = ready_if_read[reader] != ready_if_idle[reader];
      end
  endfunction

  // The other side's ready after the next cycle, checked after the reader, if the reader alone reads in the next
  // cycle and if neither side reads. Write-backs issued in that cycle are ignored, so both are estimates.
  function automatic void ready_after_read(int reader, int position[2], int need[2][8], output bit if_read,
                                           output bit if_idle);
    int waiter = 1 - reader;
    int moved[2] = position;
    int shared_now[8];
    int shared_next[8];
    int reader_need[8];
    bit reader_ready;

    // Find the words that the two next positions share, before and after the read
    moved[reader] = (position[reader] + 1) % POSITIONS;
    shared_words(position, shared_now);
    shared_words(moved, shared_next);

    // Find the reader's next need and whether it can read again
    reader_ready = reads_made[reader] + 1 < POSITIONS * active.iterations
                   && tracker[reader].size() + 1 < TRACKER_DEPTH[reader] && wb_buffer[reader].size() <= 1;
    for (int bank = 0; bank < 8; bank++)
      reader_need[bank] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int index = access_word(reader, moved[reader], lane);
      if (entry_valid[index])
        reader_ready = 1'b0;
      if (outstanding[waiter][index])
        reader_need[bank_of(index)]++;
    end
    for (int bank = 0; bank < 8; bank++)
      if (occupancy[bank] + need[reader][bank] + reader_need[bank] > WIN_DEPTH)
        reader_ready = 1'b0;

    // Check the other side against the reader's reservation in both cases
    if_idle = 1'b1;
    if_read = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      int filled = occupancy[bank] + need[reader][bank] + need[waiter][bank] + shared_now[bank];
      if (filled > WIN_DEPTH)
        if_idle = 1'b0;
      if (filled + (reader_ready ? reader_need[bank] + shared_next[bank] : 0) > WIN_DEPTH)
        if_read = 1'b0;
    end
  endfunction

  // Count by bank the words that a row position and a column position share
  function automatic void shared_words(int position[2], output int count[8]);
    for (int bank = 0; bank < 8; bank++)
      count[bank] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int index = access_word(ROW_SIDE, position[0], lane);
      for (int other = 0; other < 8; other++)
        if (access_word(COLUMN_SIDE, position[1], other) == index)
          count[bank_of(index)]++;
    end
  endfunction

  // Scoreboard: one cycle of the active set
  function automatic void issue_writebacks(bit issue[2]);
    int position[2];
    word_t written[2][8];
    int index_of[2][8];
    int merged_words[$];

    for (int side = 0; side < 2; side++)
      if (issue[side]) begin
        position[side] = tracker[side][0];
        for (int lane = 0; lane < 8; lane++) begin
          index_of[side][lane] = access_word(side, position[side], lane);
          written[side][lane] = scatter(side, wb_buffer[side][0], lane);
        end
      end

    // Write-backs of both sides to one word: the row counts as first
    if (issue[0] && issue[1])
      for (int row_lane = 0; row_lane < 8; row_lane++)
        for (int col_lane = 0; col_lane < 8; col_lane++)
          if (index_of[0][row_lane] == index_of[1][col_lane]) begin
            int index = index_of[0][row_lane];
            word_t merged;
            if (!entry_valid[index] || entry_writes[index] != 0) begin
              bench_error($sformatf("both sides write back word %0d without a fresh entry", index));
              continue;
            end
            for (int value = 0; value < 8; value++)
              merged[4 * value +: 4] = saturate(signed_value(written[1][col_lane][4 * value +: 4])
                                                + signed_value(written[0][row_lane][4 * value +: 4])
                                                - signed_value(entry_base[index][4 * value +: 4]));
            image[index] = merged;
            entry_valid[index] = 1'b0;
            occupancy[bank_of(index)]--;
            merged_words.push_back(index);
            count_both_writebacks++;
          end

    for (int side = 0; side < 2; side++)
      if (issue[side]) begin
        for (int lane = 0; lane < 8; lane++) begin
          int index = index_of[side][lane];
          word_t value_word = written[side][lane];
          if (index inside {merged_words}) begin
            outstanding[side][index] = 1'b0;
            continue;
          end
          if (entry_valid[index] && entry_writes[index] == 0) begin
            image[index] = value_word;
            for (int value = 0; value < 8; value++)
              entry_change[index][value] = signed_value(value_word[4 * value +: 4]) - signed_value(entry_base[index][4 * value +: 4]);
            entry_writes[index] = 1;
            entry_first_side[index] = side;
          end else if (entry_valid[index]) begin
            if (entry_first_side[index] == side)
              bench_error($sformatf("%s side writes word %0d twice under one entry", side_name(side), index));
            for (int value = 0; value < 8; value++)
              image[index][4 * value +: 4] = saturate(signed_value(value_word[4 * value +: 4]) + entry_change[index][value]);
            entry_valid[index] = 1'b0;
            occupancy[bank_of(index)]--;
            count_merge++;
          end else begin
            image[index] = value_word;
          end
          outstanding[side][index] = 1'b0;
        end
        void'(tracker[side].pop_front());
        void'(wb_buffer[side].pop_front());
        wb_issued[side]++;
      end
  endfunction

  function automatic void accept_reads(bit accept[2], bit issued_writeback[2]);
    int position[2];
    int index_of[2][8];
    bit take[2][8];
    int taken_in_bank[2][8];

    for (int side = 0; side < 2; side++)
      if (accept[side]) begin
        position[side] = reads_made[side] % POSITIONS;
        for (int lane = 0; lane < 8; lane++) begin
          int index = access_word(side, position[side], lane);
          index_of[side][lane] = index;
          if (entry_valid[index])
            bench_error($sformatf("%s read of position %0d accepted while word %0d has an entry", side_name(side), position[side], index));
          take[side][lane] = outstanding[1 - side][index];
          if (!take[side][lane] && issued_writeback[1 - side])
            for (int other = 0; other < 8; other++)
              if (access_word(1 - side, tracker_last_written[1 - side], other) == index)
                count_forward++;
        end
      end

    // Reads of one word by both sides in one cycle take one entry
    if (accept[0] && accept[1])
      for (int row_lane = 0; row_lane < 8; row_lane++)
        for (int col_lane = 0; col_lane < 8; col_lane++)
          if (index_of[0][row_lane] == index_of[1][col_lane]) begin
            take[0][row_lane] = 1'b1;
            take[1][col_lane] = 1'b0;
            if (position[0] == 0 && position[1] == 0)
              count_joint_first++;
            else
              count_joint_mid++;
          end

    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < 8; bank++)
        taken_in_bank[side][bank] = 0;
    for (int side = 0; side < 2; side++)
      if (accept[side])
        for (int lane = 0; lane < 8; lane++)
          if (take[side][lane]) begin
            int index = index_of[side][lane];
            entry_valid[index] = 1'b1;
            entry_base[index] = image[index];
            entry_writes[index] = 0;
            occupancy[bank_of(index)]++;
            taken_in_bank[side][bank_of(index)]++;
          end
    for (int bank = 0; bank < 8; bank++)
      if (taken_in_bank[0][bank] > 0 && taken_in_bank[1][bank] > 0)
        count_bank_pair++;

    for (int side = 0; side < 2; side++)
      if (accept[side]) begin
        response_t response;
        for (int lane = 0; lane < 8; lane++)
          outstanding[side][index_of[side][lane]] = 1'b1;
        tracker[side].push_back(position[side]);
        response.due = cycle + READ_LATENCY;
        response.position = position[side];
        response.data = gather(side, position[side], image);
        responses[side].push_back(response);
        reads_made[side]++;
      end
  endfunction

  // Scoreboard: readout and hard decisions
  function automatic void readout_cycle(bit taken);
    int waiting = hd_beats.size();

    if (taken) begin
      beat_t beat = hd_beats.pop_front();
      if (beat.position == POSITIONS - 1) begin
        sets_read_out.push_back(beat.set_id);
        $display("cycle %0d: set %0d read out on hd_*", cycle, beat.set_id);
      end
    end

    if (readouts.size() > 0 && cycle >= readouts[0].start && waiting < 8) begin
      Readout current = readouts[0];
      beat_t beat;
      beat.available = cycle + READ_LATENCY;
      beat.set_id = current.id;
      beat.position = current.issued;
      beat.data = hard_decisions(current.issued, current.words);
      hd_beats.push_back(beat);
      current.issued++;
      if (current.issued == POSITIONS) begin
        current.last_issue = cycle;
        void'(readouts.pop_front());
        if (readouts.size() > 0 && readouts[0].start < cycle + 1)
          readouts[0].start = cycle + 1;
      end
    end
  endfunction

  function automatic void end_decode();
    Readout finished = new(active.id, cycle + 1);
    decode_ended = 1'b1;
    decode_end_cycle = cycle;
    finished.words = image;
    readouts.push_back(finished);
    bank_readout[active_bank] = finished;
    set_cycles.push_back(cycle - swap_cycle);
    $display("cycle %0d: set %0d decoded, %0d cycles from swap to last write-back", cycle, active.id, cycle - swap_cycle);
  endfunction

  // Compare the outputs of the cycle that ends now
  function automatic void compare_outputs();
    bit seen_rq[2] = '{row_rq_ready, col_rq_ready};
    bit seen_wb[2] = '{row_wb_ready, col_wb_ready};
    bit seen_rd[2] = '{row_rd_valid, col_rd_valid};
    port_word_t seen_data[2] = '{row_rd_data, col_rd_data};
    int seen_idx[2] = '{int'(row_rd_idx), int'(col_rd_idx)};

    for (int side = 0; side < 2; side++) begin
      string name = side_name(side);
      if (seen_rq[side] !== exp_rq_ready[side])
        mismatch({name, "_rq_ready"}, $sformatf("%0d", exp_rq_ready[side]), $sformatf("%0d", seen_rq[side]),
                 "Readys and Window rule");
      if (seen_wb[side] !== exp_wb_ready[side])
        mismatch({name, "_wb_ready"}, $sformatf("%0d", exp_wb_ready[side]), $sformatf("%0d", seen_wb[side]), "Readys");
      if (seen_rd[side] !== exp_rd_valid[side])
        mismatch({name, "_rd_valid"}, $sformatf("%0d", exp_rd_valid[side]), $sformatf("%0d", seen_rd[side]),
                 $sformatf("Read requests: data in cycle c + %0d", READ_LATENCY));
      if (seen_idx[side] != exp_rd_idx[side])
        mismatch({name, "_rd_idx"}, $sformatf("%0d", exp_rd_idx[side]), $sformatf("%0d", seen_idx[side]),
                 exp_rd_valid[side] ? "Read requests: sweep position" : "Read requests: rd_idx holds while rd_valid is 0");
      if (seen_data[side] !== exp_rd_data[side])
        for (int lane = 0; lane < 8; lane++)
          if (seen_data[side][32 * lane +: 32] !== exp_rd_data[side][32 * lane +: 32]) begin
            mismatch($sformatf("%s_rd_data[%0d:%0d] (position %0d)", name, 32 * lane + 31, 32 * lane, exp_rd_idx[side]),
                     $sformatf("%08h", exp_rd_data[side][32 * lane +: 32]), $sformatf("%08h", seen_data[side][32 * lane +: 32]),
                     exp_rd_valid[side] ? "Memory semantics, Collision windows and Detector stream"
                                        : "Read requests: rd_data holds while rd_valid is 0");
            break;
          end
    end
    if (hd_valid !== exp_hd_valid)
      mismatch("hd_valid", $sformatf("%0d", exp_hd_valid), $sformatf("%0d", hd_valid), "Hard-decision output");
    if (hd_data !== exp_hd_data)
      mismatch("hd_data", $sformatf("%016h", exp_hd_data), $sformatf("%016h", hd_data),
               exp_hd_valid ? "Hard-decision output" : "Read requests: hd_data holds while hd_valid is 0");
    if (hd_last !== exp_hd_last)
      mismatch("hd_last", $sformatf("%0d", exp_hd_last), $sformatf("%0d", hd_last),
               exp_hd_valid ? "Hard-decision output" : "Read requests: hd_last holds while hd_valid is 0");
  endfunction

  // Expected response and hard-decision outputs for the next cycle
  function automatic void next_outputs(bit column_goes_first);
    for (int side = 0; side < 2; side++) begin
      exp_rd_valid[side] = responses[side].size() > 0 && responses[side][0].due == cycle + 1;
      if (exp_rd_valid[side]) begin
        exp_rd_data[side] = responses[side][0].data;
        exp_rd_idx[side] = responses[side][0].position;
      end
    end
    exp_hd_valid = hd_beats.size() > 0 && hd_beats[0].available <= cycle + 1;
    if (exp_hd_valid) begin
      exp_hd_data = hd_beats[0].data;
      exp_hd_last = hd_beats[0].position == POSITIONS - 1;
    end
    next_readys(column_goes_first);
  endfunction

  // Decoder models
  function automatic void decoder_cycle(bit accept_read[2], bit accept_writeback[2]);
    bit seen_rd[2] = '{row_rd_valid, col_rd_valid};
    port_word_t seen_data[2] = '{row_rd_data, col_rd_data};
    int seen_idx[2] = '{int'(row_rd_idx), int'(col_rd_idx)};

    // Step the hand-over set-up: the column reads alone, then waits while the row catches up
    if (handover_setup == SETUP_ROW_WAITS && active_valid && active.id == setup_set && reads_made[1] >= setup_column_reads) begin
      handover_setup = SETUP_COLUMN_WAITS;
      setup_timeout = cycle + 2000;
      $display("cycle %0d: column waits after %0d reads with its write-backs held, the row goes on", cycle, reads_made[1]);
    end
    if (handover_setup == SETUP_COLUMN_WAITS && (count_handover > 0 || cycle >= setup_timeout)) begin
      handover_setup = SETUP_DONE;
      $display("cycle %0d: column resumes", cycle);
    end

    for (int side = 0; side < 2; side++) begin
      int latency = side == ROW_SIDE ? ROW_LATENCY : column_latency;

      if (accept_writeback[side])
        void'(decoder_queue[side].pop_front());

      // Start a pause after the chosen read of the chosen set
      if (accept_read[side] && pause_at_read[side] >= 0 && sets_swapped - 1 == pause_set[side]
          && reads_made[side] == pause_at_read[side]) begin
        pause_end[side] = cycle + PAUSE_CYCLES;
        other_reads_at_pause[side] = reads_made[1 - side];
        if (pause_hold[side]) begin
          hold_until[side] = cycle + PAUSE_CYCLES + 1;
          hold_read[side] = pause_at_read[side] - 1;
        end
        $display("cycle %0d: %s decoder pauses for %0d cycles after read %0d", cycle, side_name(side), PAUSE_CYCLES,
                 pause_at_read[side]);
      end

      // Note whether the other side reached its next iteration during the pause
      if (pause_end[side] == cycle && reads_made[1 - side] / POSITIONS > other_reads_at_pause[side] / POSITIONS)
        other_went_on[side] = 1'b1;

      // Collect codewords and queue their write-backs
      if (seen_rd[side]) begin
        response_t response;
        bit complete;
        response.due = cycle;
        response.position = seen_idx[side];
        response.data = seen_data[side];
        decoder_codeword[side].push_back(response);
        complete = side == ROW_SIDE ? (seen_idx[side] & 1) == 1 : (seen_idx[side] & 15) == 15;
        if (complete) begin
          int eligible = cycle + latency;
          int read_number = returned[side] - 1;
          if (hold_until[side] >= 0 && read_number == hold_read[side] && eligible < hold_until[side])
            eligible = hold_until[side];
          while (decoder_codeword[side].size() > 0) begin
            response_t read = decoder_codeword[side].pop_front();
            writeback_t item;
            item.eligible = eligible;
            item.data = decode_step(side, read.position, read.data);
            decoder_queue[side].push_back(item);
          end
        end
      end

      // Inputs for the next cycle
      drive_wb_valid[side] = decoder_queue[side].size() > 0 && decoder_queue[side][0].eligible <= cycle + 1;
      drive_wb_data[side] = decoder_queue[side].size() > 0 ? decoder_queue[side][0].data : '0;
      drive_rq_valid[side] = !(pause_end[side] >= cycle + 1) && !(side == ROW_SIDE && handover_end >= cycle + 1);

      // Draw the gaps from the cycle within the set, so that the start-up timing does not move them
      if (decoder_gaps[side] && mix64({32'(cycle + 1 - swap_cycle), 31'(side), 1'b1})[1:0] == 2'b00)
        drive_rq_valid[side] = 1'b0;
      if (writeback_gaps[side] && mix64({32'(cycle + 1 - swap_cycle), 31'(side), 1'b0})[1:0] != 2'b00)
        drive_wb_valid[side] = 1'b0;

      // Drop each valid in half the cycles, independently, and slow row write-backs to one cycle in eight
      if (even_gaps) begin
        logic [63:0] coins = mix64({32'(cycle + 1 - swap_cycle), 32'h6576656e});
        if (coins[2 * side])
          drive_rq_valid[side] = 1'b0;
        if (coins[2 * side + 1])
          drive_wb_valid[side] = 1'b0;
        if (side == ROW_SIDE && slow_row_writebacks && coins[5:4] != 2'b00)
          drive_wb_valid[side] = 1'b0;
      end
      if (handover_setup == SETUP_ROW_WAITS && side == ROW_SIDE)
        drive_rq_valid[side] = 1'b0;
      if (handover_setup == SETUP_COLUMN_WAITS && side == ROW_SIDE && reads_made[side] >= setup_row_reads)
        drive_rq_valid[side] = 1'b0;
      if (handover_setup == SETUP_COLUMN_WAITS && side == COLUMN_SIDE) begin
        drive_rq_valid[side] = 1'b0;
        drive_wb_valid[side] = 1'b0;
      end
    end
  endfunction

  // One clk cycle, judged just before the edge that ends it
  function automatic void main_cycle();
    bit accept_read[2];
    bit accept_writeback[2];
    bit issue[2];
    bit taken;
    bit handover;
    bit held_by_row;
    bit unused[2];
    bit turns_before[2];
    bit idle_before[2];

    // From a random start the outputs are unknown until an edge applies the reset, so judge from the third cycle
    bit judging = cycle >= 3;

    // Reset: readys and valids low, everything dropped
    if (rst_low_seen || cycle <= reset_release_cycle + 2) begin
      assert (!judging || !(row_rq_ready || col_rq_ready || row_wb_ready || col_wb_ready || hd_valid))
        else $error("a ready or hd_valid is 1 in cycle %0d while rst_n is low or released less than three edges ago (Resets)", cycle);
      if (rst_low_seen) begin
        main_reset = 1'b1;
        clear_main_state();
        for (int side = 0; side < 2; side++) begin
          exp_rq_ready[side] = 1'b0;
          exp_wb_ready[side] = 1'b0;
          exp_rd_valid[side] = 1'b0;
        end
        exp_hd_valid = 1'b0;
      end
    end
    if (main_reset && !rst_low_seen)
      main_reset = 1'b0;

    // A raised rq_ready that the scoreboard did not expect marks a swap in the cycle before
    if (!main_reset && (row_rq_ready || col_rq_ready) && !exp_rq_ready[0] && !exp_rq_ready[1] && swap_possible()) begin
      swap_in(cycle - 1);
      next_readys(1'b0);
    end
    if (!main_reset && swap_possible() && cycle > latest_swap() + 1)
      bench_error($sformatf("no swap of set %0d by cycle %0d (Data-set sequence: Swap and Fill)", ready_sets[0].id, latest_swap()));

    if (judging)
      compare_outputs();

    // Independent checks at the ports
    for (int side = 0; side < 2; side++) begin
      bit seen_rd = side == ROW_SIDE ? row_rd_valid : col_rd_valid;
      bit seen_accept = side == ROW_SIDE ? row_rq_valid && row_rq_ready : col_rq_valid && col_rq_ready;
      assert (!judging || seen_rd == accepted_history[side][READ_LATENCY - 1])
        else $error("%s_rd_valid in cycle %0d does not follow an accepted read %0d cycles earlier", side_name(side), cycle,
                    READ_LATENCY);
      for (int stage = READ_LATENCY - 1; stage > 0; stage--)
        accepted_history[side][stage] = accepted_history[side][stage - 1];
      accepted_history[side][0] = seen_accept && !rst_low_seen;
    end

    if (main_reset) begin
      for (int side = 0; side < 2; side++) begin
        drive_rq_valid[side] = 1'b1;
        drive_wb_valid[side] = 1'b0;
        drive_wb_data[side] = '0;
      end
      next_outputs(1'b0);
      return;
    end

    // Transfers of this cycle
    for (int side = 0; side < 2; side++) begin
      accept_read[side] = cur_rq_valid[side] && exp_rq_ready[side];
      accept_writeback[side] = cur_wb_valid[side] && exp_wb_ready[side];
      issue[side] = wb_buffer[side].size() > 0 && !accept_read[side];
      tracker_last_written[side] = issue[side] ? tracker[side][0] : -1;
      if (accept_read[side] && accept_writeback[side])
        count_read_and_writeback++;
    end
    taken = exp_hd_valid && cur_hd_ready;

    // Count an unused row ready next to a column that read in the cycle before and now requests without a ready
    row_idled_for_column = exp_rq_ready[0] && !cur_rq_valid[0] && cur_rq_valid[1] && !exp_rq_ready[1] && column_read_before
                           && cur_wb_valid[0] && cur_wb_valid[1];
    if (row_idled_for_column)
      count_row_idle_for_column++;
    column_read_before = accept_read[1];

    // Record the other valids at each side's last read of the set
    for (int side = 0; side < 2; side++)
      if (active_valid && accept_read[side] && reads_made[side] == POSITIONS * active.iterations - 1) begin
        int other = 1 - side;
        int pattern = {!cur_wb_valid[other], !cur_rq_valid[other], !cur_wb_valid[side]};
        last_read_seen[side][pattern] = 1'b1;
        if (reads_made[other] + int'(accept_read[other]) < POSITIONS * active.iterations)
          last_read_ahead[side] = 1'b1;
      end

    // Writes take effect before the reads of the same cycle
    issue_writebacks(issue);
    accept_reads(accept_read, issue);
    for (int side = 0; side < 2; side++) begin
      if (accept_writeback[side]) begin
        wb_buffer[side].push_back(side == ROW_SIDE ? row_wb_data : col_wb_data);
        wb_accepted[side]++;
      end
      if (exp_rd_valid[side]) begin
        void'(responses[side].pop_front());
        returned[side]++;
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      assert (occupancy[bank] <= WIN_DEPTH)
        else $error("occupancy of bank %0d is %0d in cycle %0d, above the depth %0d", bank, occupancy[bank], cycle, WIN_DEPTH);
      if (occupancy[bank] > largest_occupancy)
        largest_occupancy = occupancy[bank];
    end

    if (active_valid && !decode_ended && wb_issued[0] + wb_issued[1] == 2 * POSITIONS * active.iterations)
      end_decode();

    readout_cycle(taken);
    decoder_cycle(accept_read, accept_writeback);

    // An unused row ready passes the first check to the column for one cycle
    handover = exp_rq_ready[0] && !cur_rq_valid[0];
    held_by_row = joint_full_hold;
    for (int side = 0; side < 2; side++) begin
      unused[side] = exp_rq_ready[side] && !cur_rq_valid[side];
      turns_before[side] = read_turns_ready[side];
      idle_before[side] = ready_if_idle[side];
    end
    next_outputs(handover);
    if (row_idled_for_column && exp_rq_ready[1])
      count_column_after_idle++;

    // Count a side that left its ready unused while the other side's lone read changed its next ready
    for (int reader = 0; reader < 2; reader++)
      if (turns_before[reader] && accept_read[reader] && unused[1 - reader]
          && exp_rq_ready[1 - reader] != idle_before[reader]) begin
        count_turned[1 - reader]++;
        turned_seen[1 - reader][{cur_wb_valid[1], cur_wb_valid[0]}] = 1'b1;
      end

    // Leave the row's ready unused after a column read that lowers the column's ready, while the column requests.
    // Both write-backs must be offered, or else each decoder offers its next write-back early if it has one.
    if (row_idles_for_column && exp_rq_ready[0] && !exp_rq_ready[1] && accept_read[1] && drive_rq_valid[1]) begin
      if (row_idle_offers_writebacks) begin
        drive_rq_valid[0] = 1'b0;
        for (int side = 0; side < 2; side++)
          if (decoder_queue[side].size() > 0)
            drive_wb_valid[side] = 1'b1;
      end else if (drive_wb_valid[0] && drive_wb_valid[1]) begin
        drive_rq_valid[0] = 1'b0;
      end
    end

    // Leave one ready unused when the other side's lone read would change it
    if (yield_to_reads && drive_rq_valid[0] && drive_rq_valid[1])
      for (int reader = 0; reader < 2; reader++)
        if (read_turns_ready[reader] && drive_rq_valid[reader]) begin
          drive_rq_valid[1 - reader] = 1'b0;
          count_yields[1 - reader]++;
        end

    // Drop a different choice of the other valids in the cycle of each side's last read in each set
    if (vary_last_reads && active_valid)
      for (int side = 0; side < 2; side++)
        if (reads_made[side] == POSITIONS * active.iterations - 1 && exp_rq_ready[side] && drive_rq_valid[side]) begin
          int pattern = (sets_swapped + 3 * side) % 8;
          if (pattern[0])
            drive_wb_valid[side] = 1'b0;
          if (pattern[1])
            drive_rq_valid[1 - side] = 1'b0;
          if (pattern[2])
            drive_wb_valid[1 - side] = 1'b0;
        end
    if (handover && held_by_row && exp_rq_ready[1]) begin
      count_handover++;
      $display("cycle %0d: hand-over seen, the row left its ready unused on a shared word in a full bank and col_rq_ready rises",
               cycle + 1);
    end

    // Pause the row for a while just as its ready claims a shared word in a full bank
    if (handover_armed && handover_pauses < HANDOVER_LIMIT && joint_full_hold && exp_rq_ready[0]
        && pause_end[0] < cycle + 1 && pause_end[1] < cycle + 1 && handover_end < cycle + 1) begin
      drive_rq_valid[0] = 1'b0;
      handover_end = cycle + HANDOVER_PAUSE_CYCLES;
      handover_pauses++;
      $display("cycle %0d: row decoder pauses for %0d cycles with its ready up, sharing a word in a full bank with the column",
               cycle + 1, HANDOVER_PAUSE_CYCLES);
    end
  endfunction

  // Channel side: one chan_clk cycle

  // After rst_n falls, the channel side sees the request fall within three chan_clk edges, so beats taken at
  // those edges are legal and then flushed. After rst_n rises, the main side waits at least eight chan_clk
  // cycles before it raises its request, which the channel side sees two edges later. It puts the held word in
  // three edges after that, so no beat can be taken at the first thirteen edges after the rise. After chan_rst_n
  // the reset synchronizer takes two edges, the acknowledge stays low for eight cycles and the answer to the
  // request takes four more, so no beat can be taken at the first fourteen edges.
  function automatic bit det_forbidden();
    bit main_window = main_flush_open && edges_since_main_fall >= 4 && (main_rise_time < 0 || edges_since_main_rise <= 13);
    bit chan_window = !chan_rst_n || edges_since_chan_release <= 6 + CHAN_ACK_HOLD;
    return main_window || chan_window;
  endfunction

  function automatic void accept_beat(int edge_cycle);
    if (cur_det_tag) begin
      int iterations = int'(cur_det_data[3:0]);
      int code = int'(cur_det_data[5:4]);
      if (iterations != 0 && code != 3) begin
        held_iterations = iterations;
        held_tracks = 4 << code;
        held_early = cur_det_data[6];
      end
      $display("chan cycle %0d: configuration word %016h accepted, held %0d iterations and %0d tracks", chan_cycle, cur_det_data,
               held_iterations, held_tracks);
      return;
    end

    // Beats that enter the FIFO before a main-side flush are lost with it
    if (main_flush_open && edges_since_main_fall <= 3) begin
      filling = null;
      discarding = 1'b1;
    end else if (beat_count == 0) begin
      discarding = 1'b0;
      filling = new(op_set_id, held_iterations, held_tracks);
      if (trace_on)
        $display("trace-set %0d %0d %0d %0d %0d", op_set_id, held_iterations, held_early, held_tracks, edge_cycle);
    end
    if (filling != null && !discarding) begin
      filling.add_beat(cur_det_data);
      if (filling.beats == SET_BEATS) begin
        filling.last_beat_cycle = edge_cycle;
        ready_sets.push_back(filling);
        completed_ids.push_back(filling.id);
        $display("chan cycle %0d: set %0d complete in the detector stream (clk cycle %0d)", chan_cycle, filling.id, edge_cycle);
        if (trace_on)
          $display("trace-image %0d %016h", filling.id, image_digest(filling));
        filling = null;
      end
    end
    beat_count = (beat_count + 1) % SET_BEATS;
  endfunction

  function automatic void detector_next();
    drive_det_valid = 1'b0;
    drive_det_tag = 1'b0;
    drive_det_data = '0;
    while (op_index < stream_plan.size()) begin
      op_t op = stream_plan[op_index];
      case (op.kind)
        OP_CONFIG: begin
          drive_det_valid = 1'b1;
          drive_det_tag = 1'b1;
          drive_det_data = op.value;
          return;
        end
        OP_SET: begin
          if (op_beat == 0 && !op_inserted && op_set_id < 0) begin
            op_set_id = next_set_id++;
            set_ordinal++;
          end
          if (op.insert_at == op_beat && !op_inserted) begin
            drive_det_valid = 1'b1;
            drive_det_tag = 1'b1;
            drive_det_data = op.insert_word;
            return;
          end
          if (op_beat < SET_BEATS) begin
            drive_det_valid = 1'b1;
            drive_det_data = beat_data(op_set_id, op_beat);
            return;
          end
        end
        OP_IDLE: begin
          if (op_idle < int'(op.value)) begin
            op_idle++;
            return;
          end
        end
        OP_WAIT_READOUT: begin
          if (sets_read_out.size() < int'(op.value))
            return;
        end
        OP_GATE: begin
          if (gates_opened < int'(op.value))
            return;
        end
      endcase
      next_op();
    end
  endfunction

  function automatic void next_op();
    op_index++;
    op_beat = 0;
    op_idle = 0;
    op_inserted = 1'b0;
    op_set_id = -1;
  endfunction

  function automatic void chan_cycle_step(realtime edge_time);
    bit accepted = cur_det_valid && det_ready;
    int edge_cycle = int'($floor(edge_time / clk_period)) + 1;

    // Count edges after the reset events
    if (edge_time > main_fall_time)
      edges_since_main_fall++;
    if (main_rise_time >= 0 && edge_time > main_rise_time)
      edges_since_main_rise++;
    if (chan_rst_n)
      edges_since_chan_release++;

    assert (!(accepted && det_forbidden()))
      else $error("det_ready accepted a beat in chan cycle %0d while the channel side is in reset or flushing (Resets)", chan_cycle);

    // Allow det_ready to fall only for a reset or a FIFO that may be full. The channel side sees an rst_n fall
    // within three edges, and the ready that it lowers then shows at the fourth.
    if (!chan_rst_n)
      chan_reset_seen = 1'b1;
    if (det_ready && !det_ready_before) begin
      det_ready_rises++;
      det_ready_rise_cycle = int'($floor((edge_time - CHAN_LOW - CHAN_HIGH) / clk_period)) + 1;
      words_since_rise = 0;
      chan_reset_seen = 1'b0;
    end
    if (!det_ready && det_ready_before && !chan_reset_seen && edges_since_main_fall > 4 && words_since_rise + 1 < FIFO_WORDS)
      bench_error($sformatf("det_ready fell in chan cycle %0d with at most %0d words in the FIFO and no reset since it rose (Detector stream: det_ready)",
                            chan_cycle, words_since_rise + 1));
    if (accepted)
      words_since_rise++;
    det_ready_before = det_ready;
    if (main_flush_open && edges_since_main_fall > 3 && main_rise_time >= 0 && edges_since_main_rise > 13)
      main_flush_open = 1'b0;

    // Track how long the detector is held back outside the reset windows
    if (cur_det_valid && !det_ready && !det_forbidden() && !main_flush_open && chan_rst_n) begin
      chan_low_stretch++;
      if (chan_low_stretch > longest_chan_low)
        longest_chan_low = chan_low_stretch;
    end else begin
      chan_low_stretch = 0;
    end

    if (accepted && report_next_accept && !(main_flush_open && edges_since_main_fall <= 3)) begin
      $display("chan cycle %0d: first transfer after a reset, %0d chan cycles after chan_rst_n released, %0d after rst_n fell",
               chan_cycle, edges_since_chan_release, edges_since_main_fall);
      report_next_accept = 1'b0;
    end
    if (accepted && chan_rst_n && op_index < stream_plan.size()) begin
      accept_beat(edge_cycle);
      if (stream_plan[op_index].kind == OP_CONFIG) begin
        next_op();
      end else if (cur_det_tag) begin
        op_inserted = 1'b1;
      end else begin
        op_beat++;
      end
    end

    // A channel reset drops the partial set, and the detector starts a new set at beat 0
    if (!chan_rst_n) begin
      report_next_accept = 1'b1;
      filling = null;
      beat_count = 0;
      held_iterations = 4;
      held_tracks = 16;
      held_early = 1'b0;
      edges_since_chan_release = 0;
      if (op_index < stream_plan.size() && stream_plan[op_index].kind == OP_SET && (op_beat > 0 || op_inserted))
        next_op();
    end
    detector_next();
  endfunction

  // Bookkeeping of rst_n edges, which the drive loop applies just after a clk edge
  function automatic void note_rst_fall(string how);
    main_fall_time = $realtime;
    main_rise_time = -1;
    main_flush_open = 1'b1;
    edges_since_main_fall = 0;
    edges_since_main_rise = 0;
    report_next_accept = 1'b1;
    ready_sets.delete();
    filling = null;
    discarding = 1'b1;
    $display("cycle %0d: rst_n %s", cycle + 1, how);
  endfunction

  function automatic void note_rst_release(string how, realtime rise_time);
    reset_release_cycle = cycle + 1;
    main_rise_time = rise_time;
    if (how != "")
      $display("cycle %0d: rst_n %s", cycle + 1, how);
  endfunction

  // Processes
  event cycle_done;
  event chan_done;
  logic request_rst_n;
  logic request_chan_rst_n;

  initial begin : main_loop
    rst_n = 1'b0;
    rst_low_seen = 1'b1;
    test_mode = 1'b0;
    hd_ready = 1'b1;
    row_rq_valid = 1'b1;
    col_rq_valid = 1'b1;
    row_wb_valid = 1'b0;
    col_wb_valid = 1'b0;
    row_wb_data = '0;
    col_wb_data = '0;
    #(clk_period - SAMPLE_GUARD);
    forever begin
      cycle++;
      trace_cycle();
      main_cycle();
      if (failed) begin
        $display("BENCH FAIL test %s: %0d mismatches in cycle %0d", test_name, mismatches, cycle);
        $finish;
      end
      ->cycle_done;
      @(posedge clk);
      #(DRIVE_DELAY);

      // Reset requests take effect here, so that the scoreboard sees whole cycles
      rst_low_seen = 1'b0;
      if (request_rst_n !== drive_rst_n) begin
        if (!request_rst_n)
          note_rst_fall("asserted");
        else
          note_rst_release("released", $realtime);
        drive_rst_n = request_rst_n;
      end
      drive_hd_ready = hd_ready_for(cycle + 1);
      rst_n = drive_rst_n;
      rst_low_seen = !drive_rst_n;

      // Fall and rise inside this cycle for a pulse shorter than a cycle
      if (request_rst_pulse > 0.0) begin
        note_rst_fall($sformatf("pulsed low for %.2f ns", request_rst_pulse));
        note_rst_release("", $realtime + request_rst_pulse);
        rst_pulse_width = request_rst_pulse;
        request_rst_pulse = 0.0;
        rst_n = 1'b0;
        rst_low_seen = 1'b1;
        fork
          begin
            #(rst_pulse_width);
            rst_n = 1'b1;
          end
        join_none
      end
      hd_ready = drive_hd_ready;
      row_rq_valid = drive_rq_valid[0];
      col_rq_valid = drive_rq_valid[1];
      row_wb_valid = drive_wb_valid[0];
      col_wb_valid = drive_wb_valid[1];
      row_wb_data = drive_wb_data[0];
      col_wb_data = drive_wb_data[1];
      for (int side = 0; side < 2; side++) begin
        cur_rq_valid[side] = drive_rq_valid[side];
        cur_wb_valid[side] = drive_wb_valid[side];
      end
      cur_hd_ready = drive_hd_ready;
      #(clk_period - DRIVE_DELAY - SAMPLE_GUARD);
    end
  end

  initial begin : chan_loop
    chan_rst_n = 1'b0;
    det_valid = 1'b0;
    det_tag = 1'b0;
    det_data = '0;
    forever begin
      @(posedge chan_clk);
      #(DRIVE_DELAY);
      if (request_chan_rst_n !== drive_chan_rst_n) begin
        $display("chan cycle %0d: chan_rst_n %s", chan_cycle + 1, request_chan_rst_n ? "released" : "asserted");
        drive_chan_rst_n = request_chan_rst_n;
      end
      chan_rst_n = drive_chan_rst_n;
      det_valid = drive_det_valid;
      det_tag = drive_det_tag;
      det_data = drive_det_data;
      cur_det_valid = drive_det_valid;
      cur_det_tag = drive_det_tag;
      cur_det_data = drive_det_data;
    end
  end

  initial begin : chan_judge
    forever begin
      @(chan_sample);
      chan_cycle++;
      chan_cycle_step($realtime + SAMPLE_GUARD);
      ->chan_done;
    end
  end

  // Hard-decision receiver
  function automatic bit hd_ready_for(int at);
    if (at >= hd_hold_from && at < hd_hold_until)
      return 1'b0;
    if (hd_random)
      return mix64({32'(at), 32'h68645f72})[0];
    return 1'b1;
  endfunction

  // Run control
  function automatic logic [63:0] config_word(int iterations, int code, bit early = 1'b0, logic [56:0] reserved = '0);
    return {reserved, early, 2'(code), 4'(iterations)};
  endfunction

  function automatic void add_config(logic [63:0] word);
    op_t op;
    op.kind = OP_CONFIG;
    op.value = word;
    op.insert_at = -1;
    stream_plan.push_back(op);
  endfunction

  function automatic void add_set(int insert_at = -1, logic [63:0] insert_word = '0);
    op_t op;
    op.kind = OP_SET;
    op.value = '0;
    op.insert_at = insert_at;
    op.insert_word = insert_word;
    stream_plan.push_back(op);
  endfunction

  function automatic void add_wait(op_kind_t kind, int value);
    op_t op;
    op.kind = kind;
    op.value = value;
    op.insert_at = -1;
    stream_plan.push_back(op);
  endfunction

  function automatic void add_idle(int chan_cycles);
    add_wait(OP_IDLE, chan_cycles);
  endfunction

  function automatic void add_wait_readout(int sets);
    add_wait(OP_WAIT_READOUT, sets);
  endfunction

  function automatic void add_gate(int number);
    add_wait(OP_GATE, number);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_beat(int ordinal, int beat);
    while (!(set_ordinal == ordinal && op_beat >= beat && op_index < stream_plan.size() && stream_plan[op_index].kind == OP_SET))
      @(chan_done);
  endtask

  task automatic pulse_rst_n(int cycles);
    request_rst_n = 1'b0;
    wait_cycles(cycles);
    request_rst_n = 1'b1;
  endtask

  task automatic pulse_chan_rst_n(int chan_cycles);
    request_chan_rst_n = 1'b0;
    repeat (chan_cycles) @(chan_done);
    request_chan_rst_n = 1'b1;
  endtask

  function automatic bit drained();
    return op_index >= stream_plan.size() && filling == null && ready_sets.size() == 0
           && (!active_valid || decode_ended) && readouts.size() == 0 && hd_beats.size() == 0;
  endfunction

  function automatic bit same_list(int first[$], int second[$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[index])
      if (first[index] != second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_run(int expected[$]);
    while (!drained())
      @(cycle_done);
    wait_cycles(32);
    $display("sets read out: %p", sets_read_out);
    if (!same_list(sets_read_out, expected))
      bench_error($sformatf("sets read out %p, expected %p (Resets and Detector stream)", sets_read_out, expected));
    $display("events: joint reads at first access %0d, mid-sweep joint reads %0d, entries of both sides in one bank %0d",
             count_joint_first, count_joint_mid, count_bank_pair);
    $display("events: read and write-back accepted together %0d, forwarded reads %0d, same-cycle write-backs %0d, merges %0d",
             count_read_and_writeback, count_forward, count_both_writebacks, count_merge);
    $display("events: blocked %0d, window stalls %0d, reservation stalls %0d, largest occupancy %0d of %0d",
             count_blocked, count_window_stall, count_reserve_stall, largest_occupancy, WIN_DEPTH);
    $display("events: hand-overs %0d, column-first cycles with other readys than the row-first order %0d",
             count_handover, count_order_changed);
    $display("events: row ready left unused next to a column without a ready after its read %0d, column ready in the next cycle %0d",
             count_row_idle_for_column, count_column_after_idle);
    for (int side = 0; side < 2; side++)
      $display("events: %s ready left unused for a lone read of the other side %0d, changed by the read %0d, %s %p",
               side_name(side), count_yields[side], count_turned[side], "by write-back valids (none, row, col, both)",
               turned_seen[side]);
    for (int side = 0; side < 2; side++) begin
      string order = "never ahead of";
      if (last_read_ahead[side])
        order = "once ahead of";
      $display("events: %s last reads with these valids low (1 own write-back, 2 other request, 4 other write-back):%s",
               side_name(side), pattern_list(last_read_seen[side]));
      $display("events: %s %s the other side", side_name(side), order);
    end
    $display("set_cycles per set: %p", set_cycles);
    if (vary_last_reads)
      for (int side = 0; side < 2; side++)
        require(last_read_seen[side][1] || last_read_seen[side][3] || last_read_seen[side][5] || last_read_seen[side][7],
                $sformatf("%s last read of a set with its own write-back valid low", side_name(side)));
  endtask

  // List the patterns seen, as numbers
  function automatic string pattern_list(bit seen[8]);
    string text = "";
    for (int pattern = 0; pattern < 8; pattern++)
      if (seen[pattern])
        text = {text, $sformatf(" %0d", pattern)};
    if (text == "")
      return " none";
    return text;
  endfunction

  function automatic void require(bit condition, string text);
    if (condition)
      $display("check passed: %s", text);
    else
      bench_error({"check failed: ", text});
  endfunction

  task automatic run_workload();
    int largest = 0;
    add_config(config_word(4, 2));
    repeat (4) add_set();
    finish_run('{0, 1, 2, 3});
    for (int index = 1; index < set_cycles.size(); index++)
      if (set_cycles[index] > largest)
        largest = set_cycles[index];
    $display("FIGURE set_cycles %0d", largest);
  endtask

  task automatic run_collide();
    watch_lone_reads = 1'b1;
    add_config(config_word(2, 2));
    repeat (5) add_set();
    while (sets_swapped < 2)
      @(cycle_done);
    decoder_gaps[0] = 1'b1;
    decoder_gaps[1] = 1'b1;

    // Stop the gaps before the next swap, so that both sides request in the first cycle of set 2
    while (!(active_valid && active.id == 1 && decode_ended))
      @(cycle_done);
    decoder_gaps[0] = 1'b0;
    decoder_gaps[1] = 1'b0;

    // Set 2 has the next format's column latency. Gaps in the row's requests hand the first check to the
    // column, and gaps in the column's write-backs keep the windows full. A side leaves its ready unused whenever
    // the other side's read in that cycle would change that ready in the next cycle. The row also leaves its ready
    // unused when the column has just read and lost its ready, so that the column is checked first without a ready.
    column_latency = 24;
    while (sets_swapped < 3)
      @(cycle_done);
    decoder_gaps[0] = 1'b1;
    writeback_gaps[1] = 1'b1;
    yield_to_reads = 1'b1;
    row_idles_for_column = 1'b1;

    // Sets 3 and 4 drop each of the four valids in half the cycles, so that every combination of valids meets
    // the readys with the windows full. In set 4 the row's write-backs are slower still, so that its tracker
    // fills and row_rq_ready rises in cycles without a row request. The row still leaves its ready unused after a
    // column read that lowers the column's ready, now with early write-backs, and the column's ready often rises
    // again in the next cycle with the column first.
    while (!(active_valid && active.id == 2 && decode_ended))
      @(cycle_done);
    decoder_gaps[0] = 1'b0;
    writeback_gaps[1] = 1'b0;
    yield_to_reads = 1'b0;
    row_idle_offers_writebacks = 1'b1;
    even_gaps = 1'b1;
    while (!(active_valid && active.id == 3 && decode_ended))
      @(cycle_done);
    slow_row_writebacks = 1'b1;
    finish_run('{0, 1, 2, 3, 4});
    require(count_joint_first >= 3, "same-cycle reads of one word at each set's first access");
    require(count_joint_mid >= 1, "same-cycle reads of one word in mid-sweep");
    require(count_bank_pair >= 1, "entries of both sides in one bank in one cycle");
    require(count_read_and_writeback >= 1, "read and write-back accepted in one cycle");
    require(largest_occupancy >= 1, "collision entries taken");
    require(count_row_idle_for_column >= 1, "row ready left unused while the column requests without a ready after its read");
    require(count_column_after_idle >= 1, "col_rq_ready raised in the cycle after such an unused row ready");

    // The column never yields at WIN_DEPTH = 2, so its case is required only at larger depths
    if (WIN_DEPTH > 2)
      require(count_turned[1] >= 1, "column ready left unused and then lowered or raised by a lone row read");
  endtask

  task automatic run_pause();
    add_config(config_word(3, 2));
    repeat (2) add_set();
    // The row pauses holding the write-back of its last codeword, so the column meets that row's
    // entries again in its next iteration. The column pauses at a segment end in the next set.
    pause_set[0] = 0;
    pause_at_read[0] = POSITIONS + 64;
    pause_hold[0] = 1'b1;
    pause_set[1] = 1;
    pause_at_read[1] = POSITIONS + 128;

    // Short row pauses whenever the row's raised ready claims a word that the column reads next, in a full bank
    handover_armed = 1'b1;

    // Set 1 starts with the column alone for segment 0 and blocks 0 to R - 1 of segment 1, R = (WIN_DEPTH - 1) / 2.
    // With those write-backs held, rows 0 to 8R + 6 of the row sweep leave 2R + 1 entries in the bank of word
    // (8R + 7, 1), which both sides read next, and 2R in the bank that the row itself needs. This fills that
    // bank exactly when the depth is odd. The row then waits before row 8R + 7 until its own write-backs are
    // issued, so that the column needs no entry for its next read.
    setup_set = 1;
    setup_column_reads = SEGMENTS + (WIN_DEPTH - 1) / 2;
    setup_row_reads = 2 * (8 * ((WIN_DEPTH - 1) / 2) + 7);
    while (!(active_valid && active.id == 0 && decode_ended))
      @(cycle_done);
    handover_setup = SETUP_ROW_WAITS;
    $display("cycle %0d: row waits until the column has made %0d reads of set 1", cycle, setup_column_reads);
    finish_run('{0, 1});
    require(other_went_on[0], "column went on into its next iteration while the row paused");
    require(other_went_on[1], "row went on into its next iteration while the column paused");
    require(count_blocked >= 1, "reads blocked on words with an entry");
    require(count_reserve_stall >= 1, "column reads held back by the row reservation");
    require(count_handover >= 1, $sformatf("hand-over seen %0d times: col_rq_ready rose in the cycle after an unused row ready",
                                           count_handover));
  endtask

  task automatic run_backpressure();
    add_config(config_word(1, 1));
    repeat (3) add_set();
    while (!decode_ended)
      @(cycle_done);
    hd_hold_from = cycle + 1;
    hd_hold_until = cycle + 4000;
    while (sets_read_out.size() < 1)
      @(cycle_done);
    hd_random = 1'b1;
    finish_run('{0, 1, 2});
    require(longest_chan_low >= 64, $sformatf("detector held back by the readout (det_ready low %0d chan cycles)", longest_chan_low));
  endtask

  task automatic run_rst_main();
    add_config(config_word(1, 2));
    add_set();
    add_set();
    add_set();
    add_wait_readout(2);
    add_idle(200);
    add_set();
    add_wait_readout(3);
    add_set();
    add_set();
    add_set();
    add_set();
    add_set();

    // rst_n alone at beat 600 of set 1
    wait_beat(2, 600);
    pulse_rst_n(40);

    // rst_n with the FIFO empty and its pointers non-zero. test_mode is raised inside the reset, with chan_rst_n
    // high, so the channel side must keep its held configuration (1 iteration) for set 3.
    while (!(sets_read_out.size() == 2 && op_index < stream_plan.size() && stream_plan[op_index].kind == OP_IDLE))
      @(cycle_done);
    request_rst_n = 1'b0;
    wait_cycles(5);
    drive_test_mode(1'b1);
    wait_cycles(10);
    drive_test_mode(1'b0);
    wait_cycles(5);
    request_rst_n = 1'b1;

    // rst_n with chan_clk stopped, in the middle of set 4
    wait_beat(5, 300);
    chan_running = 1'b0;
    wait_cycles(30);
    pulse_rst_n(20);
    wait_cycles(60);
    chan_running = 1'b1;

    // rst_n in the decode of set 6 with every window at least three deep, which also drops the fill of set 7
    while (!(active_valid && active.id == 6 && (decode_ended || least_occupancy() >= 3)))
      @(cycle_done);
    if (decode_ended)
      bench_error("set 6 decoded without a cycle in which every window held three entries");
    $display("cycle %0d: rst_n in the decode of set 6, window occupancy %p", cycle, occupancy);
    pulse_rst_n(20);
    finish_run('{0, 2, 3, 5, 8});
  endtask

  function automatic int least_occupancy();
    int least = WIN_DEPTH;
    foreach (occupancy[bank])
      if (occupancy[bank] < least)
        least = occupancy[bank];
    return least;
  endfunction

  task automatic drive_test_mode(bit level);
    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = level;
    $display("cycle %0d: test_mode %0d with rst_n low and chan_rst_n high", cycle + 1, level);
  endtask

  task automatic run_rst_chan();
    add_set();
    add_set();
    add_config(config_word(1, 1));
    add_set();
    add_wait_readout(2);
    add_idle(200);
    add_set();
    add_set();
    add_config(config_word(1, 2));
    add_set();
    add_set();
    add_set();

    // chan_rst_n alone at beat 600 of set 1, while set 0 decodes
    wait_beat(2, 600);
    pulse_chan_rst_n(6);

    // chan_rst_n with the FIFO empty and its pointers non-zero; the next set runs with the reset configuration
    while (!(sets_read_out.size() == 2 && op_index < stream_plan.size() && stream_plan[op_index].kind == OP_IDLE))
      @(cycle_done);
    pulse_chan_rst_n(6);

    // chan_rst_n and then rst_n, in the middle of set 4
    wait_beat(5, 400);
    request_chan_rst_n = 1'b0;
    wait_cycles(6);
    request_rst_n = 1'b0;
    wait_cycles(6);
    request_chan_rst_n = 1'b1;
    wait_cycles(20);
    request_rst_n = 1'b1;

    // rst_n at beat 600 of set 6, then a short chan_rst_n while the main side waits with its request low before
    // raising it. Set 7 runs with the reset configuration.
    wait_beat(7, 600);
    pulse_rst_n(20);
    wait_cycles(5);
    pulse_chan_rst_n(2);

    // chan_rst_n while the main side waits for the acknowledge with its request up
    chan_reset_at_request();
    finish_run('{0, 2, 5, 7, 8});
  endtask

  // Reset cases at a set boundary
  localparam realtime SHORT_RST_PULSE = 3.0;
  localparam int FIRST_RST_CYCLES = 30;
  localparam int CHAN_RST_CYCLES = 4;
  localparam int CASE_CYCLES = 7000;
  int case_count;

  // Apply the first reset of a case and release it. Return the cycle in which it rises.
  task automatic first_reset(bit channel_first, output int release_cycle);
    int first_fall;

    // Start at one phase of the channel side's count of chan_clk edges, which times the main side's wait
    while (edges_since_chan_release % 16 != 0)
      @(chan_done);
    @(cycle_done);
    first_fall = cycle + 1;
    if (channel_first) begin
      request_chan_rst_n = 1'b0;
      repeat (CHAN_RST_CYCLES - 1)
        @(chan_done);
      request_chan_rst_n = 1'b1;
      @(chan_done);
      release_cycle = cycle;
    end else begin
      request_rst_n = 1'b0;
      while (cycle < first_fall + FIRST_RST_CYCLES - 1)
        @(cycle_done);
      request_rst_n = 1'b1;
      release_cycle = cycle + 1;
    end
  endtask

  // Measure the cycles from the release of a reset to the rise of det_ready, with the detector idle
  task automatic measure_handshake(bit channel_first, output int rise);
    int rises_before = det_ready_rises;
    int release_cycle;
    first_reset(channel_first, release_cycle);
    while (det_ready_rises == rises_before && cycle < release_cycle + 200)
      @(cycle_done);
    rise = det_ready_rise_cycle - release_cycle;
    if (channel_first)
      $display("cycle %0d: det_ready rises %0d cycles after the release of chan_rst_n", cycle, rise);
    else
      $display("cycle %0d: det_ready rises %0d cycles after the release of rst_n", cycle, rise);
    wait_cycles(20);
  endtask

  // Hold the detector at a set boundary, apply the resets and require the next set to come through whole. The
  // first reset is rst_n for 30 cycles, or chan_rst_n for 4 chan_clk cycles with channel_first. rst_n then falls
  // offset cycles after that release, low for length cycles, or for less than a cycle when length is 0. After
  // rst_n alone, beat 0 is offered from the first fall on. After chan_rst_n it is offered only from the fourth
  // chan_clk edge after the later fall, because beats taken before the flush would drop the set.
  task automatic reset_case(bit channel_first, int offset, int length);
    int read_before = sets_read_out.size();
    int completed_before = completed_ids.size();
    int rises_before;
    int release_cycle;
    int deadline;
    string text;

    // Wait at the boundary with beat 0 offered once det_ready is low
    case_count++;
    add_gate(case_count);
    if (channel_first)
      add_config(config_word(1, 2));
    add_set();
    while (!(op_index < stream_plan.size() && stream_plan[op_index].kind == OP_GATE && drained_main()))
      @(cycle_done);
    rises_before = det_ready_rises;
    fork
      first_reset(channel_first, release_cycle);
      if (!channel_first) begin
        do
          @(chan_done);
        while (det_ready);
        gates_opened = case_count;
      end
    join

    // Take the later rst_n
    while (cycle < release_cycle + offset - 1)
      @(cycle_done);
    if (length == 0) begin
      request_rst_pulse = SHORT_RST_PULSE;
      @(cycle_done);
    end else begin
      request_rst_n = 1'b0;
      wait_cycles(length);
      request_rst_n = 1'b1;
    end
    if (channel_first) begin
      while (edges_since_main_fall < 4)
        @(chan_done);
      gates_opened = case_count;
    end

    // Wait for the next set to be filled, decoded and read out. Beats taken just before a flush start a set that
    // is dropped, and the detector then sends another.
    deadline = cycle + CASE_CYCLES;
    while (!(sets_read_out.size() > read_before && drained()) && cycle < deadline) begin
      if (op_index >= stream_plan.size() && filling == null && completed_ids.size() == completed_before) begin
        $display("cycle %0d: the set begun before the flush was dropped, the detector sends another", cycle);
        add_set();
      end
      @(cycle_done);
    end
    if (channel_first)
      text = $sformatf("chan_rst_n, then rst_n %0d cycles after its release", offset);
    else
      text = $sformatf("rst_n, then rst_n %0d cycles after its release", offset);
    if (length == 0)
      text = {text, $sformatf(" for %.1f ns", SHORT_RST_PULSE)};
    else
      text = {text, $sformatf(" for %0d cycles", length)};
    if (cycle >= deadline)
      bench_error($sformatf("case %0d (%s): no data set read out within %0d cycles (Resets)", case_count, text, CASE_CYCLES));
    else
      $display("cycle %0d: case %0d (%s): set %0d read out, det_ready rose %0d times, last %0d cycles after the first release",
               cycle, case_count, text, sets_read_out[sets_read_out.size() - 1], det_ready_rises - rises_before,
               det_ready_rise_cycle - release_cycle);
  endtask

  function automatic bit drained_main();
    return filling == null && ready_sets.size() == 0 && (!active_valid || decode_ended) && readouts.size() == 0
           && hd_beats.size() == 0;
  endfunction

  // rst_n twice, the second falling at every offset of a part of the first handshake, with the four lengths in
  // turn. The request rises five chan_clk edges, about eleven cycles, before det_ready does, and the channel
  // side answers it two edges later.
  task automatic run_rst_twice(int first, int last);
    int rise;
    add_config(config_word(1, 2));
    measure_handshake(1'b0, rise);
    for (int offset = rise + first; offset <= rise + last; offset++)
      reset_case(1'b0, offset, offset % 4);
    finish_run(completed_ids);
  endtask

  // chan_rst_n, then rst_n falling at every offset as the channel reset's handshake ends
  task automatic run_rst_chan_main();
    int rise;
    add_config(config_word(1, 2));
    measure_handshake(1'b1, rise);
    for (int offset = rise - 12; offset <= rise - 4; offset++)
      reset_case(1'b1, offset, offset % 4);
    finish_run(completed_ids);
  endtask

  // Measure the handshake after rst_n alone in chan_clk edges: return the count of edges after the release of
  // rst_n at the first edge that sees det_ready high. det_ready rose at the edge before.
  task automatic measure_handshake_edges(output int seen_edges);
    int release_cycle;
    first_reset(1'b0, release_cycle);
    seen_edges = -1;
    while (seen_edges < 0 && cycle < release_cycle + 200) begin
      @(chan_done);
      if (det_ready && edges_since_main_rise > 0)
        seen_edges = edges_since_main_rise;
    end
    if (seen_edges < 0)
      bench_error("det_ready did not rise within 200 cycles of the release of rst_n (Resets)");
    else
      $display("cycle %0d: det_ready seen high at the chan_clk edge %0d after the release of rst_n", cycle, seen_edges);
    wait_cycles(20);
  endtask

  // Lower chan_rst_n while the main side waits for the acknowledge with its request up, and require the first
  // transfer at the fifteenth chan_clk edge after chan_rst_n rises (Resets, chan_rst_n alone: not before it, and
  // with the request up throughout, not after it either).
  // The rst_n handshake is measured first and then repeated at the same phase of the channel side's edge count.
  // The channel side answers the request three edges before det_ready rises, and its two-flop synchronizer
  // needs two edges to show the request, so the request is up from the fifth edge before that rise. chan_rst_n
  // falls just after the fourth edge before it, between the two.
  task automatic chan_reset_at_request();
    int seen_edges;
    int release_cycle;
    int accept_edge;

    // Hold the detector at a set boundary
    case_count++;
    add_gate(case_count);
    add_config(config_word(1, 2));
    add_set();
    while (!(op_index < stream_plan.size() && stream_plan[op_index].kind == OP_GATE && drained_main()))
      @(cycle_done);
    measure_handshake_edges(seen_edges);

    // Repeat the handshake and lower chan_rst_n for two chan_clk cycles inside it
    first_reset(1'b0, release_cycle);
    while (edges_since_main_rise < seen_edges - 5)
      @(chan_done);
    if (det_ready)
      bench_error("det_ready rose before the edge at which chan_rst_n is to fall (Resets)");
    $display("cycle %0d: chan_rst_n falls after chan_clk edge %0d of %0d after the release of rst_n", cycle,
             edges_since_main_rise, seen_edges);
    gates_opened = case_count;
    pulse_chan_rst_n(2);

    // Find the first transfer
    accept_edge = -1;
    while (accept_edge < 0 && edges_since_chan_release < 100) begin
      @(chan_done);
      if (cur_det_valid && det_ready)
        accept_edge = edges_since_chan_release;
    end
    if (accept_edge != 15)
      bench_error($sformatf("first transfer at chan_clk edge %0d after chan_rst_n rose, with the request up: expected 15 (Resets)",
                            accept_edge));
    else
      $display("cycle %0d: first transfer at chan_clk edge 15 after chan_rst_n rose, with the request up", cycle);
  endtask

  task automatic run_config();
    // Set 0: 1 iteration, 4 tracks. A word in mid-set gives set 1 2 iterations and 8 tracks.
    add_config(config_word(1, 0));
    add_set(300, config_word(2, 1));
    add_set();
    // Reserved iteration count and track count are ignored, so set 2 keeps set 1's configuration
    add_config(config_word(0, 2));
    add_config(config_word(1, 3));
    add_set();
    // Early stall and the reserved bits are ignored in this revision; the last of two words holds
    add_config(config_word(3, 0));
    add_config(config_word(1, 2, 1'b1, {57{1'b1}}));
    add_set();
    finish_run('{0, 1, 2, 3});
  endtask

  // Set configurations as the scoreboard saw them at each swap
  always @(cycle_done)
    if (active_valid && swap_cycle == cycle - 1 && test_name == "config") begin
      int iterations[4] = '{1, 2, 2, 1};
      int tracks[4] = '{4, 8, 8, 16};
      if (active.id < 4 && (active.iterations != iterations[active.id] || active.tracks != tracks[active.id]))
        bench_error($sformatf("set %0d runs with %0d iterations and %0d tracks, the run meant %0d and %0d", active.id,
                              active.iterations, active.tracks, iterations[active.id], tracks[active.id]));
    end

  initial begin : control
    trace_on = $test$plusargs("trace");
    trace_started = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("col_latency=%d", column_latency))
      column_latency = 8;
    cycle_limit = test_name inside {"rst_twice_a", "rst_twice_b", "rst_chan_main"} ? 80000 : 40000;
    cycle = 0;
    main_reset = 1'b1;
    reset_release_cycle = 0;
    clear_main_state();
    for (int side = 0; side < 2; side++) begin
      drive_rq_valid[side] = 1'b1;
      drive_wb_valid[side] = 1'b0;
      drive_wb_data[side] = '0;
      cur_rq_valid[side] = 1'b1;
      cur_wb_valid[side] = 1'b0;
      exp_rq_ready[side] = 1'b0;
      exp_wb_ready[side] = 1'b0;
      exp_rd_valid[side] = 1'b0;
    end
    exp_hd_valid = 1'b0;
    drive_hd_ready = 1'b1;
    cur_hd_ready = 1'b1;
    drive_rst_n = 1'b0;
    chan_cycle = 0;
    beat_count = 0;
    held_iterations = 4;
    held_tracks = 16;
    held_early = 1'b0;
    edges_since_chan_release = 0;
    drive_det_valid = 1'b0;
    drive_det_tag = 1'b0;
    drive_det_data = '0;
    cur_det_valid = 1'b0;
    cur_det_tag = 1'b0;
    cur_det_data = '0;
    drive_chan_rst_n = 1'b0;
    sets_read_out.delete();
    set_cycles.delete();
    count_joint_first = 0;
    count_joint_mid = 0;
    count_forward = 0;
    count_both_writebacks = 0;
    count_merge = 0;
    count_bank_pair = 0;
    count_read_and_writeback = 0;
    count_blocked = 0;
    count_window_stall = 0;
    count_reserve_stall = 0;
    count_handover = 0;
    count_order_changed = 0;
    count_yields = '{0, 0};
    count_row_idle_for_column = 0;
    count_column_after_idle = 0;
    column_read_before = 1'b0;
    row_idled_for_column = 1'b0;
    row_idle_offers_writebacks = 1'b0;
    count_turned = '{0, 0};
    foreach (turned_seen[side, index])
      turned_seen[side][index] = 1'b0;
    foreach (last_read_seen[side, pattern])
      last_read_seen[side][pattern] = 1'b0;
    last_read_ahead = '{1'b0, 1'b0};
    handover_armed = 1'b0;
    even_gaps = 1'b0;
    slow_row_writebacks = 1'b0;
    watch_lone_reads = 1'b0;
    yield_to_reads = 1'b0;
    row_idles_for_column = 1'b0;
    vary_last_reads = test_name != "workload";
    handover_pauses = 0;
    handover_setup = SETUP_OFF;
    failed = 1'b0;
    mismatches = 0;
    next_set_id = 0;
    set_ordinal = 0;
    gates_opened = 0;
    completed_ids.delete();
    request_rst_pulse = 0.0;
    det_ready_before = 1'b0;
    chan_reset_seen = 1'b1;
    words_since_rise = 0;
    det_ready_rise_cycle = 0;
    det_ready_rises = 0;
    op_index = 0;
    op_beat = 0;
    op_idle = 0;
    op_inserted = 1'b0;
    op_set_id = -1;
    filling = null;
    discarding = 1'b0;
    sets_swapped = 0;
    main_fall_time = 0.0;
    main_rise_time = -1;
    main_flush_open = 1'b1;
    edges_since_main_fall = 0;
    edges_since_main_rise = 0;
    report_next_accept = 1'b1;
    hd_hold_from = -1;
    hd_hold_until = -1;
    hd_random = 1'b0;
    chan_low_stretch = 0;
    longest_chan_low = 0;
    largest_occupancy = 0;
    for (int side = 0; side < 2; side++) begin
      decoder_gaps[side] = 1'b0;
      writeback_gaps[side] = 1'b0;
      pause_at_read[side] = -1;
      pause_set[side] = -1;
      pause_hold[side] = 1'b0;
      other_went_on[side] = 1'b0;
    end
    $display("test %s: clk %.3f ns, chan_clk 15.625 ns, WIN_DEPTH %0d, column latency %0d", test_name, clk_period, WIN_DEPTH,
             column_latency);

    // Both resets from time 0, released one after the other
    request_rst_n = 1'b0;
    request_chan_rst_n = 1'b0;
    wait_cycles(8);
    request_chan_rst_n = 1'b1;
    wait_cycles(5);
    request_rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "collide": run_collide();
      "pause": run_pause();
      "backpressure": run_backpressure();
      "rst_main": run_rst_main();
      "rst_chan": run_rst_chan();
      "config": run_config();
      "rst_twice_a": run_rst_twice(-12, -5);
      "rst_twice_b": run_rst_twice(-4, 1);
      "rst_chan_main": run_rst_chan_main();
      default: bench_error({"unknown test ", test_name});
    endcase
    if (failed) begin
      $display("BENCH FAIL test %s", test_name);
    end else begin
      $display("test %s passed in %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  always @(cycle_done)
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL test %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end

endmodule
