// Sweep scheduler

module sos_sched #(
  parameter int WIN_DEPTH = 5
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       row_rq_valid,
  output logic       row_rq_ready,
  input  logic       row_wb_valid,
  output logic       row_wb_ready,
  input  logic       col_rq_valid,
  output logic       col_rq_ready,
  input  logic       col_wb_valid,
  output logic       col_wb_ready,

  output logic       grant_row_rd,
  output logic       grant_row_wr,
  output logic [7:0] grant_row_addr,
  output logic       grant_col_rd,
  output logic       grant_col_wr,
  output logic [7:0] grant_col_pos,
  output logic [7:0] grant_same,
  output logic [7:0] grant_col_wr_same,
  output logic [7:0] grant_take_row,
  output logic [7:0] grant_take_col,
  output logic [7:0] row_head,
  output logic [7:0] col_head,
  output logic [2:0] row_wb_shift,
  output logic [2:0] col_wb_shift,

  output logic [7:0]      tile_row_rd,
  output logic [7:0]      tile_row_wr,
  output logic [7:0][7:0] tile_row_addr,
  output logic [7:0]      tile_col_rd,
  output logic [7:0]      tile_col_wr,
  output logic [7:0][7:0] tile_col_pos,
  output logic [1:0]      win_row_rd,
  output logic [1:0]      win_row_wr,
  output logic [1:0][7:0] win_row_addr,
  output logic [1:0]      win_col_rd,
  output logic [1:0]      win_col_wr,
  output logic [1:0][7:0] win_col_pos,

  input  logic       fill_done,
  input  logic [3:0] fill_iterations,
  input  logic       ro_done,
  output logic       swap,
  output logic [7:0] active_set,
  output logic [7:0] tile_fill_set,
  output logic [7:0] tile_ro_set,
  output logic       ro_start,
  output logic       ro_needed
);

  localparam int ROW_SLOTS = 16;
  localparam int COL_SLOTS = 64;
  localparam int ROW_TRACK = 16;
  localparam int COL_TRACK = 48;

  // Map a row word to its column position
  function automatic logic [7:0] col_of_row(input logic [7:0] row_pos, input logic [2:0] bank);
    logic [2:0] segment;
    segment = bank - row_pos[3:1];
    return {row_pos[0], segment, row_pos[7:4]};
  endfunction

  // Map a column word to its row position
  function automatic logic [7:0] row_of_col(input logic [7:0] col_pos, input logic [2:0] bank);
    logic [2:0] lane;
    lane = bank - col_pos[6:4];
    return {col_pos[3:0], lane, col_pos[7]};
  endfunction

  // Find the bank of a shared word
  function automatic logic [7:0] share(input logic [7:0] row_pos, input logic [7:0] col_pos);
    logic [2:0] bank;
    logic [7:0] banks;
    bank = row_pos[3:1] + col_pos[6:4];
    banks = '0;
    if (row_pos[7:4] == col_pos[3:0] && row_pos[0] == col_pos[7]) begin
      banks[bank] = 1'b1;
    end
    return banks;
  endfunction

  // Test a position against an outstanding range
  function automatic logic in_range(input logic [7:0] pos, input logic [7:0] first, input logic [7:0] last);
    if (first <= last) begin
      return pos >= first && pos < last;
    end
    return pos >= first || pos < last;
  endfunction

  // Hold the set state
  logic       active_q;
  logic       set_q;
  logic       fill_set;
  logic       ro_set;
  logic       decoded_q;
  logic [3:0] iterations_q;
  logic [1:0] has_data_q;
  logic       ro_wait_q;
  logic       ro_busy_q;
  logic       ro_next_q;
  logic       ro_start_q;

  // Count the row side
  logic [11:0] row_reads_q;
  logic [11:0] row_wbs_q;
  logic [7:0]  row_ahead_q;
  logic [7:0]  row_ahead_two_q;
  logic [7:0]  row_head_next_q;
  logic [5:0]  row_open_q;
  logic [1:0]  row_buffered_q;
  logic [4:0]  row_credit_q;
  logic [5:0]  row_return_q;

  // Count the column side
  logic [11:0] col_reads_q;
  logic [11:0] col_wbs_q;
  logic [7:0]  col_ahead_q;
  logic [7:0]  col_ahead_two_q;
  logic [7:0]  col_head_next_q;
  logic [5:0]  col_open_q;
  logic [1:0]  col_buffered_q;
  logic [5:0]  col_credit_q;
  logic [5:0]  col_return_q;

  // Copies of the write-back state for the ready logic. The row copies are
  // indexed by the column read and the column copies by the row read.
  logic [7:0]  row_wb_copies [2];
  logic [7:0]  col_wb_copies [2];
  logic        row_room_read_q;
  logic        row_room_read_taken_q;
  logic        row_room_idle_q;
  logic        row_room_idle_taken_q;
  logic        col_room_read_q;
  logic        col_room_read_taken_q;
  logic        col_room_idle_q;
  logic        col_room_idle_taken_q;

  // Flags per bank of the next positions and write-back heads. Held means
  // that the other side has the word outstanding, and marked means that the
  // word has an entry.
  typedef struct packed {
    logic [7:0]      row_held;
    logic [7:0]      row_held_ahead;
    logic [7:0]      row_marked;
    logic [7:0]      row_marked_ahead;
    logic [7:0]      row_head_held;
    logic [7:0]      row_head_marked;
    logic [7:0]      col_held;
    logic [7:0]      col_held_ahead;
    logic [7:0]      col_marked;
    logic [7:0]      col_marked_ahead;
    logic [7:0]      col_head_held;
    logic [7:0]      col_head_marked;
    logic [7:0][2:0] occupancy;
    logic [7:0]      pos_pos;
    logic [7:0]      ahead_pos;
    logic [7:0]      pos_ahead;
    logic [7:0]      ahead_ahead;
    logic [7:0]      pos_head;
    logic [7:0]      ahead_head;
    logic [7:0]      head_pos;
    logic [7:0]      head_ahead;
    logic [7:0]      head_head;
  } flags_t;

  // Start each data set with nothing outstanding. Position 0 of both sides
  // and both heads share word (0, 0) in bank 0.
  localparam flags_t FLAGS_START = {96'h0, 24'h0, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h01};

  // The flags are kept for both outcomes of the column request, and the
  // registered accept picks one in the next cycle. This keeps the late
  // column valid off the wide next-state logic.
  flags_t      flags_pair_q [2];
  flags_t      flags;
  logic [15:0] col_read_copies;

  // Pick each flag bit with one of sixteen copies of the registered accept,
  // so that no copy drives more than a few selects. The last two copies
  // also select the readys.
  for (genvar i = 0; i < $bits(flags_t); i++) begin : g_flags_bit
    assign flags[i] = col_read_copies[i % 16] ? flags_pair_q[1][i] : flags_pair_q[0][i];
  end

  logic [7:0] row_head_held_q;
  logic [7:0] row_head_marked_q;
  logic [7:0] col_head_held_q;
  logic [7:0] col_head_marked_q;

  assign row_head_held_q = flags.row_head_held;
  assign row_head_marked_q = flags.row_head_marked;
  assign col_head_held_q = flags.col_head_held;
  assign col_head_marked_q = flags.col_head_marked;

  logic [2:0] depth_limit;
  assign depth_limit = 3'(WIN_DEPTH);

  // Name the positions
  logic [7:0]  row_pos;
  logic [7:0]  col_pos;
  logic [11:0] read_total;

  assign row_pos = row_reads_q[7:0];
  assign row_head = row_wbs_q[7:0];
  assign col_pos = col_reads_q[7:0];
  assign col_head = col_wbs_q[7:0];
  assign read_total = {iterations_q, 8'h00};
  assign row_wb_shift = row_head[3:1];
  assign col_wb_shift = col_head[6:4];

  // Decode this cycle's transfers
  logic row_accept;
  logic col_accept;
  logic row_wb_accept;
  logic col_wb_accept;
  logic row_has_wb;
  logic col_has_wb;
  logic row_rq_ready_copy;
  logic col_rq_ready_copy;
  logic row_wb_ready_copy;
  logic col_wb_ready_copy;

  assign row_accept = row_rq_valid & row_rq_ready_copy;
  assign col_accept = col_rq_valid & col_rq_ready_copy;
  assign row_wb_accept = row_wb_valid & row_wb_ready_copy;
  assign col_wb_accept = col_wb_valid & col_wb_ready_copy;
  assign row_has_wb = row_buffered_q != 2'd0;
  assign col_has_wb = col_buffered_q != 2'd0;

  // Share words between all positions and heads. The nine shares that the
  // window rule reads are registered with the flags.
  localparam int AT_POS = 0;
  localparam int AT_AHEAD = 1;
  localparam int AT_TWO = 2;
  localparam int AT_HEAD = 3;
  localparam int AT_STEP = 4;

  logic [7:0] row_points [5];
  logic [7:0] col_points [5];
  logic [7:0] share_table [5][5];

  assign row_points[AT_POS] = row_pos;
  assign row_points[AT_AHEAD] = row_ahead_q;
  assign row_points[AT_TWO] = row_ahead_two_q;
  assign row_points[AT_HEAD] = row_head;
  assign row_points[AT_STEP] = row_head_next_q;
  assign col_points[AT_POS] = col_pos;
  assign col_points[AT_AHEAD] = col_ahead_q;
  assign col_points[AT_TWO] = col_ahead_two_q;
  assign col_points[AT_HEAD] = col_head;
  assign col_points[AT_STEP] = col_head_next_q;

  for (genvar row = 0; row < 5; row++) begin : g_share_row
    for (genvar col = 0; col < 5; col++) begin : g_share_col
      assign share_table[row][col] = share(row_points[row], col_points[col]);
    end
  end

  logic [7:0] share_pos_pos;
  logic [7:0] share_pos_head;
  logic [7:0] share_head_pos;
  logic [7:0] share_head_head;
  logic [7:0] share_two_pos;
  logic [7:0] share_two_head;
  logic [7:0] share_pos_two;
  logic [7:0] share_head_two;
  logic [7:0] share_step_pos;
  logic [7:0] share_step_head;
  logic [7:0] share_pos_step;
  logic [7:0] share_head_step;

  assign share_pos_pos = flags.pos_pos;
  assign share_pos_head = flags.pos_head;
  assign share_head_pos = flags.head_pos;
  assign share_head_head = flags.head_head;
  assign share_two_pos = share_table[AT_TWO][AT_POS];
  assign share_two_head = share_table[AT_TWO][AT_HEAD];
  assign share_pos_two = share_table[AT_POS][AT_TWO];
  assign share_head_two = share_table[AT_HEAD][AT_TWO];
  assign share_step_pos = share_table[AT_STEP][AT_POS];
  assign share_step_head = share_table[AT_STEP][AT_HEAD];
  assign share_pos_step = share_table[AT_POS][AT_STEP];
  assign share_head_step = share_table[AT_HEAD][AT_STEP];

  // Trackers: one entry mark per bank for every outstanding read. Writes
  // land one cycle late, from the grant registers, so that the request
  // valids never reach the arrays. Look-ups check the pending write first.
  logic [7:0] row_mark_q [ROW_SLOTS];
  logic [7:0] col_mark_q [COL_SLOTS];
  logic [7:0] grant_joint;
  logic       row_write;
  logic [3:0] row_write_slot;
  logic [7:0] row_write_value;
  logic [7:0] row_cross;
  logic [3:0] row_cross_slot [8];
  logic       col_write;
  logic [5:0] col_write_slot;
  logic [7:0] col_write_value;
  logic [7:0] col_cross;
  logic [5:0] col_cross_slot [8];

  assign grant_joint = (grant_row_rd & grant_col_rd) ? grant_same : 8'h00;
  assign row_write = grant_row_rd;
  assign row_write_slot = grant_row_addr[3:0];
  assign row_write_value = grant_take_row | grant_joint;
  assign row_cross = grant_take_col;
  assign col_write = grant_col_rd;
  assign col_write_slot = grant_col_pos[5:0];
  assign col_write_value = grant_take_col | grant_joint;
  assign col_cross = grant_take_row;

  for (genvar b = 0; b < 8; b++) begin : g_cross_slot
    logic [2:0] lane;
    logic [1:0] segment;
    assign lane = 3'(b) - grant_col_pos[6:4];
    assign segment = 2'(b) - grant_row_addr[2:1];
    assign row_cross_slot[b] = {lane, grant_col_pos[7]};
    assign col_cross_slot[b] = {segment, grant_row_addr[7:4]};
  end

  // Look up the positions two ahead
  logic [7:0] row_two_held;
  logic [7:0] row_two_marked;
  logic [7:0] col_two_held;
  logic [7:0] col_two_marked;
  logic [7:0] row_step_held;
  logic [7:0] row_step_marked;
  logic [7:0] col_step_held;
  logic [7:0] col_step_marked;

  for (genvar b = 0; b < 8; b++) begin : g_lookup
    logic [7:0] row_two_word;
    logic [7:0] col_two_word;
    logic [7:0] row_step_word;
    logic [7:0] col_step_word;
    logic [5:0] row_two_slot;
    logic [3:0] col_two_slot;

    assign row_two_word = col_of_row(row_ahead_two_q, 3'(b));
    assign col_two_word = row_of_col(col_ahead_two_q, 3'(b));
    assign row_step_word = col_of_row(row_head_next_q, 3'(b));
    assign col_step_word = row_of_col(col_head_next_q, 3'(b));
    assign row_two_slot = row_two_word[5:0];
    assign col_two_slot = col_two_word[3:0];

    assign row_two_held[b] = in_range(row_two_word, col_head, col_pos);
    assign col_two_held[b] = in_range(col_two_word, row_head, row_pos);
    assign row_step_held[b] = in_range(row_step_word, col_head, col_pos);
    assign col_step_held[b] = in_range(col_step_word, row_head, row_pos);

    always_comb begin
      if (col_write && col_write_slot == row_two_slot) begin
        row_two_marked[b] = col_write_value[b];
      end else if (col_cross[b] && col_cross_slot[b] == row_two_slot) begin
        row_two_marked[b] = 1'b1;
      end else begin
        row_two_marked[b] = col_mark_q[row_two_slot][b];
      end

      if (row_write && row_write_slot == col_two_slot) begin
        col_two_marked[b] = row_write_value[b];
      end else if (row_cross[b] && row_cross_slot[b] == col_two_slot) begin
        col_two_marked[b] = 1'b1;
      end else begin
        col_two_marked[b] = row_mark_q[col_two_slot][b];
      end

      if (row_write && row_write_slot == row_head_next_q[3:0]) begin
        row_step_marked[b] = row_write_value[b];
      end else if (row_cross[b] && row_cross_slot[b] == row_head_next_q[3:0]) begin
        row_step_marked[b] = 1'b1;
      end else begin
        row_step_marked[b] = row_mark_q[row_head_next_q[3:0]][b];
      end

      if (col_write && col_write_slot == col_head_next_q[5:0]) begin
        col_step_marked[b] = col_write_value[b];
      end else if (col_cross[b] && col_cross_slot[b] == col_head_next_q[5:0]) begin
        col_step_marked[b] = 1'b1;
      end else begin
        col_step_marked[b] = col_mark_q[col_head_next_q[5:0]][b];
      end
    end
  end

  // Check the read limits
  logic row_left_now;
  logic row_left_after;
  logic col_left_now;
  logic col_left_after;
  logic [4:0] row_credit_sum;
  logic [5:0] col_credit_sum;

  assign row_left_now = row_reads_q < read_total;
  assign row_left_after = row_reads_q + 12'd1 < read_total;
  assign col_left_now = col_reads_q < read_total;
  assign col_left_after = col_reads_q + 12'd1 < read_total;
  assign row_credit_sum = row_credit_q + 5'(row_return_q[5]);
  assign col_credit_sum = col_credit_q + 6'(col_return_q[5]);

  // Evaluate each accept combination
  logic [3:0] row_fit_alone [2];
  logic [3:0] row_fit_shared [2];
  logic [3:0] col_fit_alone [2];
  logic [3:0] col_fit_shared [2];
  logic [3:0] row_ready_alone [2];
  logic [3:0] row_ready_shared [2];
  logic [3:0] col_ready_alone [2];
  logic [3:0] col_ready_shared [2];
  logic [1:0] row_kept [4];
  logic [1:0] col_kept [4];
  logic [5:0] row_open_next [4];
  logic [5:0] col_open_next [4];
  logic [7:0] row_need [4];
  logic [7:0] col_need [4];
  logic [7:0] row_mark_keep [4];
  logic [7:0] col_mark_keep [4];
  logic [7:0] row_held_ahead_next [4];
  logic [7:0] row_marked_ahead_next [4];
  logic [7:0] col_held_ahead_next [4];
  logic [7:0] col_marked_ahead_next [4];
  logic [7:0] row_head_held_next [4];
  logic [7:0] row_head_marked_next [4];
  logic [7:0] col_head_held_next [4];
  logic [7:0] col_head_marked_next [4];
  logic [7:0] take_row_next [4];
  logic [7:0] take_col_next [4];
  logic [7:0] same_next [4];
  logic [2:0] occupancy_next [4][8];

  // Apply the window rule to the picked flags for the next state, and to
  // both registered flag sets for the readys. The readys take the
  // registered column accept at their last select instead of at the flags:
  // with the select first, the ready path began with the accept copies'
  // fanout and ran through the whole rule to the port flop (run layout-31,
  // u_sched.col_rq_ready -0.55 ns at global route).
  logic [7:0] take_joint_next [4];

  for (genvar view = 0; view < 3; view++) begin : g_view
    flags_t rule_flags;

    if (view == 0) begin : g_picked
      assign rule_flags = flags;
    end else begin : g_registered
      assign rule_flags = flags_pair_q[view - 1];
    end

    for (genvar choice = 0; choice < 4; choice++) begin : g_rule
      localparam bit ROW_READ = (choice % 2) == 1;
      localparam bit COL_READ = (choice / 2) == 1;

      logic [7:0] row_wb_banks;
      logic [7:0] col_wb_banks;
      logic [7:0] take_row;
      logic [7:0] take_col;
      logic [7:0] take_joint;
      logic [7:0] free_row;
      logic [7:0] free_col;
      logic [7:0] row_held;
      logic [7:0] row_marked;
      logic [7:0] row_vs_head;
      logic [7:0] row_vs_pos;
      logic [7:0] row_need_here;
      logic [7:0] row_keep_here;
      logic [7:0] col_held;
      logic [7:0] col_marked;
      logic [7:0] col_vs_head;
      logic [7:0] col_vs_pos;
      logic [7:0] col_need_here;
      logic [7:0] col_keep_here;

      // Use the per-bank copies of the write-back flags in the window rule
      if (ROW_READ) begin : g_row_wb_none
        assign row_wb_banks = 8'h00;
      end else begin : g_row_wb_copy
        assign row_wb_banks = row_wb_copies[COL_READ];
      end

      if (COL_READ) begin : g_col_wb_none
        assign col_wb_banks = 8'h00;
      end else begin : g_col_wb_copy
        assign col_wb_banks = col_wb_copies[ROW_READ];
      end

      // Count entries taken and freed
      assign take_row = ROW_READ ? rule_flags.row_held & ~(col_wb_banks & rule_flags.pos_head) : 8'h00;
      assign take_col = COL_READ ? rule_flags.col_held & ~(row_wb_banks & rule_flags.head_pos) : 8'h00;
      assign take_joint = (ROW_READ && COL_READ) ? rule_flags.pos_pos : 8'h00;
      assign free_row = row_wb_banks & rule_flags.row_head_marked & (~rule_flags.row_head_held | (col_wb_banks & rule_flags.head_head));
      assign free_col = col_wb_banks & rule_flags.col_head_marked & ~rule_flags.col_head_held;

      // Check the next row read
      assign row_held = ROW_READ ? rule_flags.row_held_ahead : rule_flags.row_held;
      assign row_marked = ROW_READ ? rule_flags.row_marked_ahead : rule_flags.row_marked;
      assign row_vs_head = ROW_READ ? rule_flags.ahead_head : rule_flags.pos_head;
      assign row_vs_pos = ROW_READ ? rule_flags.ahead_pos : rule_flags.pos_pos;
      assign row_need_here = row_held & ~(col_wb_banks & row_vs_head) | ({8{COL_READ}} & row_vs_pos);
      assign row_keep_here = row_marked & ~({8{COL_READ}} & row_vs_pos);

      // Check the next column read
      assign col_held = COL_READ ? rule_flags.col_held_ahead : rule_flags.col_held;
      assign col_marked = COL_READ ? rule_flags.col_marked_ahead : rule_flags.col_marked;
      assign col_vs_head = COL_READ ? rule_flags.head_ahead : rule_flags.head_pos;
      assign col_vs_pos = COL_READ ? rule_flags.pos_ahead : rule_flags.pos_pos;
      assign col_need_here = col_held & ~(row_wb_banks & col_vs_head) | ({8{ROW_READ}} & col_vs_pos);
      assign col_keep_here = col_marked & ~({8{ROW_READ}} & col_vs_pos);

      // Count each bank's entries after this cycle's takes and frees
      logic [7:0][3:0] count;

      for (genvar b = 0; b < 8; b++) begin : g_count
        assign count[b] = 4'(rule_flags.occupancy[b]) + 4'(take_row[b]) + 4'(take_col[b]) + 4'(take_joint[b]) - 4'(free_row[b]) - 4'(free_col[b]);
      end

      // Hand the picked view to the next state and the registered views to
      // the readys
      if (view == 0) begin : g_next
        assign take_row_next[choice] = take_row;
        assign take_col_next[choice] = take_col;
        assign take_joint_next[choice] = take_joint;
        assign row_need[choice] = row_need_here;
        assign row_mark_keep[choice] = row_keep_here;
        assign col_need[choice] = col_need_here;
        assign col_mark_keep[choice] = col_keep_here;
        for (genvar b = 0; b < 8; b++) begin : g_occupancy
          assign occupancy_next[choice][b] = count[b][2:0];
        end
      end else begin : g_fit
        logic [7:0] joint;
        logic [7:0] row_block;
        logic [7:0] col_block;
        logic [7:0] row_room_alone;
        logic [7:0] col_room_alone;
        logic [7:0] shared_room;

        if (ROW_READ && COL_READ) begin : g_joint_aa
          assign joint = rule_flags.ahead_ahead;
        end else if (ROW_READ) begin : g_joint_ap
          assign joint = rule_flags.ahead_pos;
        end else if (COL_READ) begin : g_joint_pa
          assign joint = rule_flags.pos_ahead;
        end else begin : g_joint_pp
          assign joint = rule_flags.pos_pos;
        end

        // Apply the window rule. Either side can go first, and the sum with
        // the first side's reservation is the same for both. Check a bank
        // only where the read can take an entry in it: with early stall a
        // bank can hold more entries than the limit, and reads that take none
        // there must go on. In rev A no bank exceeds the limit, so the readys
        // are those of a check of every bank.
        for (genvar b = 0; b < 8; b++) begin : g_bank
          logic shared_takes;

          assign shared_takes = row_need_here[b] | col_need_here[b] | joint[b];
          assign row_room_alone[b] = !row_need_here[b] || count[b] < 4'(depth_limit);
          assign col_room_alone[b] = !col_need_here[b] || count[b] < 4'(depth_limit);
          assign shared_room[b] = !shared_takes || count[b] + 4'(col_need_here[b]) + 4'(row_need_here[b]) + 4'(joint[b]) <= 4'(depth_limit);
        end

        assign row_block = row_need_here & row_keep_here;
        assign col_block = col_need_here & col_keep_here;
        assign row_fit_alone[view - 1][choice] = (&row_room_alone) & ~(|row_block);
        assign row_fit_shared[view - 1][choice] = (&shared_room) & ~(|row_block);
        assign col_fit_alone[view - 1][choice] = (&col_room_alone) & ~(|col_block);
        assign col_fit_shared[view - 1][choice] = (&shared_room) & ~(|col_block);
      end
    end
  end

  for (genvar choice = 0; choice < 4; choice++) begin : g_choice
    localparam bit ROW_READ = (choice % 2) == 1;
    localparam bit COL_READ = (choice / 2) == 1;

    logic       row_wb;
    logic       col_wb;
    logic [7:0] take_row;
    logic [7:0] take_col;
    logic [7:0] take_joint;
    logic       row_left;
    logic       col_left;

    assign row_wb = row_has_wb & ~ROW_READ;
    assign col_wb = col_has_wb & ~COL_READ;
    assign take_row = take_row_next[choice];
    assign take_col = take_col_next[choice];
    assign take_joint = take_joint_next[choice];

    if (ROW_READ && COL_READ) begin : g_same_rr
      assign same_next[choice] = share_pos_pos;
    end else if (ROW_READ) begin : g_same_rw
      assign same_next[choice] = share_pos_head;
    end else if (COL_READ) begin : g_same_wr
      assign same_next[choice] = share_head_pos;
    end else begin : g_same_ww
      assign same_next[choice] = share_head_head;
    end

    // Shift the look-ahead flags on a read. Without a read they take the
    // need of the combination that reads.
    if (ROW_READ) begin : g_row_shift
      assign row_held_ahead_next[choice] = row_two_held & ~({8{col_wb}} & share_two_head) | ({8{COL_READ}} & share_two_pos);
      assign row_marked_ahead_next[choice] = row_two_marked & ~({8{COL_READ}} & share_two_pos);
    end else begin : g_row_keep
      assign row_held_ahead_next[choice] = row_need[choice + 1];
      assign row_marked_ahead_next[choice] = row_mark_keep[choice + 1];
    end

    if (COL_READ) begin : g_col_shift
      assign col_held_ahead_next[choice] = col_two_held & ~({8{row_wb}} & share_head_two) | ({8{ROW_READ}} & share_pos_two);
      assign col_marked_ahead_next[choice] = col_two_marked & ~({8{ROW_READ}} & share_pos_two);
    end else begin : g_col_keep
      assign col_held_ahead_next[choice] = col_need[choice + 2];
      assign col_marked_ahead_next[choice] = col_mark_keep[choice + 2];
    end

    // Follow the write-back heads
    always_comb begin
      if (row_wb) begin
        row_head_held_next[choice] = row_step_held & ~({8{col_wb}} & share_step_head) | ({8{COL_READ}} & share_step_pos);
        row_head_marked_next[choice] = row_step_marked | (take_col & share_step_pos);
      end else begin
        row_head_held_next[choice] = row_head_held_q & ~({8{col_wb}} & share_head_head) | ({8{COL_READ}} & share_head_pos);
        if (ROW_READ && row_open_q == 6'd0) begin
          row_head_marked_next[choice] = take_row | take_joint;
        end else begin
          row_head_marked_next[choice] = row_head_marked_q | (take_col & share_head_pos);
        end
      end

      if (col_wb) begin
        col_head_held_next[choice] = col_step_held & ~({8{row_wb}} & share_head_step) | ({8{ROW_READ}} & share_pos_step);
        col_head_marked_next[choice] = col_step_marked | (take_row & share_pos_step);
      end else begin
        col_head_held_next[choice] = col_head_held_q & ~({8{row_wb}} & share_head_head) | ({8{ROW_READ}} & share_pos_head);
        if (COL_READ && col_open_q == 6'd0) begin
          col_head_marked_next[choice] = take_col | take_joint;
        end else begin
          col_head_marked_next[choice] = col_head_marked_q | (take_row & share_pos_head);
        end
      end
    end

    // Check the side limits
    assign row_left = ROW_READ ? row_left_after : row_left_now;
    assign col_left = COL_READ ? col_left_after : col_left_now;
    assign row_open_next[choice] = row_open_q + 6'(ROW_READ) - 6'(row_wb);
    assign col_open_next[choice] = col_open_q + 6'(COL_READ) - 6'(col_wb);
    assign row_kept[choice] = row_buffered_q - 2'(row_wb);
    assign col_kept[choice] = col_buffered_q - 2'(col_wb);

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      assign row_ready_alone[outcome][choice] = active_q & row_left & (row_open_next[choice] < 6'(ROW_TRACK)) & row_fit_alone[outcome][choice];
      assign row_ready_shared[outcome][choice] = active_q & row_left & (row_open_next[choice] < 6'(ROW_TRACK)) & row_fit_shared[outcome][choice];
      assign col_ready_alone[outcome][choice] = active_q & col_left & (col_open_next[choice] < 6'(COL_TRACK)) & col_fit_alone[outcome][choice];
      assign col_ready_shared[outcome][choice] = active_q & col_left & (col_open_next[choice] < 6'(COL_TRACK)) & col_fit_shared[outcome][choice];
    end
  end

  // Count the buffered write-backs
  logic [1:0] row_buffered_next;
  logic [1:0] col_buffered_next;

  assign row_buffered_next = row_kept[{1'b0, row_accept}] + 2'(row_wb_accept);
  assign col_buffered_next = col_kept[{col_accept, 1'b0}] + 2'(col_wb_accept);

  // Sequence the data sets. No read can be accepted when the last
  // write-back issues, so the decode end needs no request valid.
  logic decode_end;
  logic row_wbs_done;
  logic col_wbs_done;
  logic swap_now;
  logic ro_idle;
  logic ro_finish;
  logic ro_start_now;
  logic ro_start_late;
  logic fill_set_next;
  logic [1:0] has_data_next;

  assign row_wbs_done = (row_wbs_q == read_total) | (row_has_wb & (row_wbs_q + 12'd1 == read_total));
  assign col_wbs_done = (col_wbs_q == read_total) | (col_has_wb & (col_wbs_q + 12'd1 == read_total));
  assign decode_end = active_q & ~decoded_q & row_wbs_done & col_wbs_done;
  assign swap_now = fill_done & (~active_q | decoded_q);
  assign fill_set_next = swap_now ? ~fill_set : fill_set;

  // A readout that waited starts in the cycle of ro_done, so that term of
  // ro_start bypasses the flop.
  assign ro_finish = ro_busy_q & ro_done;
  assign ro_idle = ~ro_busy_q | ro_finish;
  assign ro_start_now = decode_end & ro_idle;
  assign ro_start_late = ro_wait_q & ro_finish;
  assign ro_start = ro_start_q | ro_start_late;

  always_comb begin
    has_data_next = has_data_q;
    if (ro_finish) begin
      has_data_next[ro_set] = 1'b0;
    end
    if (swap_now) begin
      has_data_next[fill_set] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      set_q <= 1'b0;
      decoded_q <= 1'b0;
      iterations_q <= 4'd0;
      has_data_q <= 2'b00;
      ro_wait_q <= 1'b0;
      ro_busy_q <= 1'b0;
      ro_next_q <= 1'b0;
      ro_start_q <= 1'b0;
      swap <= 1'b0;
      fill_set <= 1'b0;
      ro_set <= 1'b0;
      ro_needed <= 1'b0;
    end else begin
      swap <= swap_now;
      ro_start_q <= ro_start_now;
      has_data_q <= has_data_next;
      fill_set <= fill_set_next;
      ro_needed <= has_data_next[fill_set_next];
      ro_wait_q <= decode_end ? ~ro_start_now : ro_wait_q & ~ro_start_late;
      ro_busy_q <= ro_start_now | ro_start_late | (ro_busy_q & ~ro_finish);

      if (swap_now) begin
        active_q <= 1'b1;
        set_q <= fill_set;
        decoded_q <= 1'b0;
        iterations_q <= fill_iterations;
      end else if (decode_end) begin
        decoded_q <= 1'b1;
      end

      if (decode_end) begin
        ro_next_q <= set_q;
      end

      if (ro_start) begin
        ro_set <= ro_next_q;
      end
    end
  end

  // Readys for the next cycle. Every term is precomputed for each of the
  // sixteen values of the raw valids and for both registered column
  // accepts, with the readys folded in. A select by the accept and two
  // ranks of kit muxes make the final pick. Synthesis does not see the late
  // valids and would otherwise fold them deep into the window logic.
  logic [15:0] row_rq_pick;
  logic [15:0] col_rq_pick;
  logic [3:0]  row_wb_pick;
  logic [3:0]  col_wb_pick;

  for (genvar valids = 0; valids < 16; valids++) begin : g_pick
    localparam bit ROW_VALID = (valids % 2) == 1;
    localparam bit ROW_WB_VALID = ((valids / 2) % 2) == 1;
    localparam bit COL_VALID = ((valids / 4) % 2) == 1;
    localparam bit COL_WB_VALID = (valids / 8) == 1;

    logic [1:0] choice;
    logic       row_room_read;
    logic       row_room_idle;
    logic       col_room_read;
    logic       col_room_idle;
    logic       row_room;
    logic       col_room;
    logic       col_first;
    logic [1:0] row_next;
    logic [1:0] col_next;

    assign choice = {COL_VALID & col_rq_ready_copy, ROW_VALID & row_rq_ready_copy};

    // Take the buffer room from the registered flags
    assign row_room_read = (ROW_WB_VALID & row_wb_ready_copy) ? row_room_read_taken_q : row_room_read_q;
    assign row_room_idle = (ROW_WB_VALID & row_wb_ready_copy) ? row_room_idle_taken_q : row_room_idle_q;
    assign col_room_read = (COL_WB_VALID & col_wb_ready_copy) ? col_room_read_taken_q : col_room_read_q;
    assign col_room_idle = (COL_WB_VALID & col_wb_ready_copy) ? col_room_idle_taken_q : col_room_idle_q;
    assign row_room = choice[0] ? row_room_read : row_room_idle;
    assign col_room = choice[1] ? col_room_read : col_room_idle;

    // Hand the first check to the column after an unused row ready
    assign col_first = ~ROW_VALID & row_rq_ready_copy;

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      logic row_alone;
      logic row_shared;
      logic col_alone;
      logic col_shared;

      assign row_alone = row_ready_alone[outcome][choice] & row_room;
      assign row_shared = row_ready_shared[outcome][choice] & row_room;
      assign col_alone = col_ready_alone[outcome][choice] & col_room;
      assign col_shared = col_ready_shared[outcome][choice] & col_room;
      assign row_next[outcome] = (col_first & col_alone) ? row_shared : row_alone;
      assign col_next[outcome] = (~col_first & row_alone) ? col_shared : col_alone;
    end

    assign row_rq_pick[valids] = swap_now | row_next[col_read_copies[14]];
    assign col_rq_pick[valids] = swap_now | col_next[col_read_copies[15]];
  end

  // Pick write-back readys per side
  for (genvar valids = 0; valids < 4; valids++) begin : g_wb_pick
    localparam bit RQ_VALID = (valids % 2) == 1;
    localparam bit WB_VALID = (valids / 2) == 1;

    logic [1:0] row_kept_here;
    logic [1:0] col_kept_here;
    logic       row_wb_taken;
    logic       col_wb_taken;

    assign row_kept_here = row_kept[{1'b0, RQ_VALID & row_rq_ready_copy}];
    assign col_kept_here = col_kept[{RQ_VALID & col_rq_ready_copy, 1'b0}];
    assign row_wb_taken = WB_VALID & row_wb_ready_copy;
    assign col_wb_taken = WB_VALID & col_wb_ready_copy;
    assign row_wb_pick[valids] = ~swap_now & active_q & (row_wb_taken ? row_kept_here == 2'd0 && row_credit_sum > 5'd1 : row_kept_here != 2'd2 && row_credit_sum != 5'd0);
    assign col_wb_pick[valids] = ~swap_now & active_q & (col_wb_taken ? col_kept_here == 2'd0 && col_credit_sum > 6'd1 : col_kept_here != 2'd2 && col_credit_sum != 6'd0);
  end

  // Pick by the row valids first, then by the later column valids
  logic       row_rq_next;
  logic       col_rq_next;
  logic       row_wb_next;
  logic       col_wb_next;
  logic [3:0] row_rq_by_row;
  logic [3:0] col_rq_by_row;

  for (genvar column = 0; column < 4; column++) begin : g_rq_rank
    sg13g2_mux4_1 u_row_rq (
      .A0 (row_rq_pick[4*column]),
      .A1 (row_rq_pick[4*column+1]),
      .A2 (row_rq_pick[4*column+2]),
      .A3 (row_rq_pick[4*column+3]),
      .S0 (row_rq_valid),
      .S1 (row_wb_valid),
      .X  (row_rq_by_row[column])
    );

    sg13g2_mux4_1 u_col_rq (
      .A0 (col_rq_pick[4*column]),
      .A1 (col_rq_pick[4*column+1]),
      .A2 (col_rq_pick[4*column+2]),
      .A3 (col_rq_pick[4*column+3]),
      .S0 (row_rq_valid),
      .S1 (row_wb_valid),
      .X  (col_rq_by_row[column])
    );
  end

  sg13g2_mux4_1 u_row_rq (
    .A0 (row_rq_by_row[0]),
    .A1 (row_rq_by_row[1]),
    .A2 (row_rq_by_row[2]),
    .A3 (row_rq_by_row[3]),
    .S0 (col_rq_valid),
    .S1 (col_wb_valid),
    .X  (row_rq_next)
  );

  sg13g2_mux4_1 u_col_rq (
    .A0 (col_rq_by_row[0]),
    .A1 (col_rq_by_row[1]),
    .A2 (col_rq_by_row[2]),
    .A3 (col_rq_by_row[3]),
    .S0 (col_rq_valid),
    .S1 (col_wb_valid),
    .X  (col_rq_next)
  );

  sg13g2_mux4_1 u_row_wb (
    .A0 (row_wb_pick[0]),
    .A1 (row_wb_pick[1]),
    .A2 (row_wb_pick[2]),
    .A3 (row_wb_pick[3]),
    .S0 (row_rq_valid),
    .S1 (row_wb_valid),
    .X  (row_wb_next)
  );

  sg13g2_mux4_1 u_col_wb (
    .A0 (col_wb_pick[0]),
    .A1 (col_wb_pick[1]),
    .A2 (col_wb_pick[2]),
    .A3 (col_wb_pick[3]),
    .S0 (col_rq_valid),
    .S1 (col_wb_valid),
    .X  (col_wb_next)
  );

  // Keep the port registers apart from their copies below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_rq_ready <= 1'b0;
      row_wb_ready <= 1'b0;
      col_rq_ready <= 1'b0;
      col_wb_ready <= 1'b0;
    end else begin
      row_rq_ready <= row_rq_next;
      col_rq_ready <= col_rq_next;
      row_wb_ready <= row_wb_next;
      col_wb_ready <= col_wb_next;
    end
  end

  // Copy the readys for the scheduler's own logic
  // The ready registers stand beside their port pins, 1.2 mm from the
  // scheduler, and the next cycle's readys and grants read them (run
  // layout-31). The copies and the port registers both carry keep: with
  // keep on the copies alone, synthesis merged each port register into its
  // copy, which the flow then held at the scheduler.
  logic row_rq_ready_copy_q;
  logic col_rq_ready_copy_q;
  logic row_wb_ready_copy_q;
  logic col_wb_ready_copy_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_rq_ready_copy_q <= 1'b0;
      col_rq_ready_copy_q <= 1'b0;
      row_wb_ready_copy_q <= 1'b0;
      col_wb_ready_copy_q <= 1'b0;
    end else begin
      row_rq_ready_copy_q <= row_rq_next;
      col_rq_ready_copy_q <= col_rq_next;
      row_wb_ready_copy_q <= row_wb_next;
      col_wb_ready_copy_q <= col_wb_next;
    end
  end

  assign row_rq_ready_copy = row_rq_ready_copy_q;
  assign col_rq_ready_copy = col_rq_ready_copy_q;
  assign row_wb_ready_copy = row_wb_ready_copy_q;
  assign col_wb_ready_copy = col_wb_ready_copy_q;

  // Pick the grants by the request valids
  typedef struct packed {
    logic       rd;
    logic       wr;
    logic [7:0] pos;
  } side_grant_t;

  typedef struct packed {
    logic [7:0] same;
    logic [7:0] take_row;
    logic [7:0] take_col;
  } bank_grant_t;

  side_grant_t row_grant_idle;
  side_grant_t row_grant_read;
  side_grant_t row_grant_next;
  side_grant_t col_grant_idle;
  side_grant_t col_grant_read;
  side_grant_t col_grant_next;
  bank_grant_t bank_grant [4];
  bank_grant_t bank_grant_by_col [2];
  bank_grant_t bank_grant_next;

  assign row_grant_idle = {1'b0, row_has_wb, row_head};
  assign row_grant_read = row_rq_ready_copy ? {1'b1, 1'b0, row_pos} : row_grant_idle;
  assign col_grant_idle = {1'b0, col_has_wb, col_head};
  assign col_grant_read = col_rq_ready_copy ? {1'b1, 1'b0, col_pos} : col_grant_idle;

  sos_pick #(.WIDTH($bits(side_grant_t))) u_row_grant_pick (
    .select (row_rq_valid),
    .low    (row_grant_idle),
    .high   (row_grant_read),
    .picked (row_grant_next)
  );

  sos_pick #(.WIDTH($bits(side_grant_t))) u_col_grant_pick (
    .select (col_rq_valid),
    .low    (col_grant_idle),
    .high   (col_grant_read),
    .picked (col_grant_next)
  );

  for (genvar choice = 0; choice < 4; choice++) begin : g_bank_grant
    assign bank_grant[choice] = {same_next[choice], take_row_next[choice], take_col_next[choice]};
  end

  // Pick by the row valid first, then by the later column valid
  for (genvar col_read = 0; col_read < 2; col_read++) begin : g_bank_grant_pick
    logic col_taken;
    assign col_taken = (col_read == 1) & col_rq_ready_copy;

    sos_pick #(.WIDTH($bits(bank_grant_t))) u_pick (
      .select (row_rq_valid),
      .low    (bank_grant[{col_taken, 1'b0}]),
      .high   (bank_grant[{col_taken, row_rq_ready_copy}]),
      .picked (bank_grant_by_col[col_read])
    );
  end

  sos_pick #(.WIDTH($bits(bank_grant_t))) u_bank_grant_pick (
    .select (col_rq_valid),
    .low    (bank_grant_by_col[0]),
    .high   (bank_grant_by_col[1]),
    .picked (bank_grant_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_row_rd <= 1'b0;
      grant_row_wr <= 1'b0;
      grant_row_addr <= '0;
      grant_col_rd <= 1'b0;
      grant_col_wr <= 1'b0;
      grant_col_pos <= '0;
      grant_same <= '0;
      grant_take_row <= '0;
      grant_take_col <= '0;
      grant_col_wr_same <= '0;
    end else begin
      {grant_row_rd, grant_row_wr, grant_row_addr} <= row_grant_next;
      {grant_col_rd, grant_col_wr, grant_col_pos} <= col_grant_next;
      {grant_same, grant_take_row, grant_take_col} <= bank_grant_next;
      grant_col_wr_same <= {8{col_grant_next.wr}} & bank_grant_next.same;
    end
  end

  // Copy the grants for the tiles and the windows
  // One flop drove the grants of all eight tiles and windows across the die
  // (sign-off run of layout-6). Each tile takes its own copy, and the four
  // windows of an arm share one.
  for (genvar copy = 0; copy < 10; copy++) begin : g_grant_copy
    logic       row_rd_q;
    logic       row_wr_q;
    logic [7:0] row_addr_q;
    logic       col_rd_q;
    logic       col_wr_q;
    logic [7:0] col_pos_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_rd_q <= 1'b0;
        row_wr_q <= 1'b0;
        row_addr_q <= '0;
        col_rd_q <= 1'b0;
        col_wr_q <= 1'b0;
        col_pos_q <= '0;
      end else begin
        {row_rd_q, row_wr_q, row_addr_q} <= row_grant_next;
        {col_rd_q, col_wr_q, col_pos_q} <= col_grant_next;
      end
    end

    if (copy < 8) begin : g_tile
      assign tile_row_rd[copy] = row_rd_q;
      assign tile_row_wr[copy] = row_wr_q;
      assign tile_row_addr[copy] = row_addr_q;
      assign tile_col_rd[copy] = col_rd_q;
      assign tile_col_wr[copy] = col_wr_q;
      assign tile_col_pos[copy] = col_pos_q;
    end else begin : g_win
      assign win_row_rd[copy - 8] = row_rd_q;
      assign win_row_wr[copy - 8] = row_wr_q;
      assign win_row_addr[copy - 8] = row_addr_q;
      assign win_col_rd[copy - 8] = col_rd_q;
      assign win_col_wr[copy - 8] = col_wr_q;
      assign win_col_pos[copy - 8] = col_pos_q;
    end
  end

  // Pick the counters by the request valids
  typedef struct packed {
    logic [11:0] reads;
    logic [7:0]  ahead;
    logic [7:0]  ahead_two;
    logic [11:0] wbs;
    logic [7:0]  head_next;
    logic [5:0]  open;
    logic [5:0]  returns;
  } side_count_t;

  localparam side_count_t COUNT_START = {12'd0, 8'd1, 8'd2, 12'd0, 8'd1, 6'd0, 6'd0};

  side_count_t row_count_idle;
  side_count_t row_count_read;
  side_count_t row_count_low;
  side_count_t row_count_high;
  side_count_t row_count_next;
  side_count_t col_count_idle;
  side_count_t col_count_read;
  side_count_t col_count_low;
  side_count_t col_count_high;
  side_count_t col_count_next;

  always_comb begin
    row_count_idle.reads = row_reads_q;
    row_count_idle.ahead = row_ahead_q;
    row_count_idle.ahead_two = row_ahead_two_q;
    row_count_idle.wbs = row_wbs_q + 12'(row_has_wb);
    row_count_idle.head_next = row_head_next_q + 8'(row_has_wb);
    row_count_idle.open = row_open_next[0];
    row_count_idle.returns = {row_return_q[4:0], 1'b0};

    row_count_read.reads = row_reads_q + 12'd1;
    row_count_read.ahead = row_ahead_two_q;
    row_count_read.ahead_two = row_ahead_two_q + 8'd1;
    row_count_read.wbs = row_wbs_q;
    row_count_read.head_next = row_head_next_q;
    row_count_read.open = row_open_next[1];
    row_count_read.returns = {row_return_q[4:0], 1'b1};

    col_count_idle.reads = col_reads_q;
    col_count_idle.ahead = col_ahead_q;
    col_count_idle.ahead_two = col_ahead_two_q;
    col_count_idle.wbs = col_wbs_q + 12'(col_has_wb);
    col_count_idle.head_next = col_head_next_q + 8'(col_has_wb);
    col_count_idle.open = col_open_next[0];
    col_count_idle.returns = {col_return_q[4:0], 1'b0};

    col_count_read.reads = col_reads_q + 12'd1;
    col_count_read.ahead = col_ahead_two_q;
    col_count_read.ahead_two = col_ahead_two_q + 8'd1;
    col_count_read.wbs = col_wbs_q;
    col_count_read.head_next = col_head_next_q;
    col_count_read.open = col_open_next[2];
    col_count_read.returns = {col_return_q[4:0], 1'b1};
  end

  assign row_count_low = swap_now ? COUNT_START : row_count_idle;
  assign row_count_high = swap_now ? COUNT_START : row_rq_ready_copy ? row_count_read : row_count_idle;
  assign col_count_low = swap_now ? COUNT_START : col_count_idle;
  assign col_count_high = swap_now ? COUNT_START : col_rq_ready_copy ? col_count_read : col_count_idle;

  sos_pick #(.WIDTH($bits(side_count_t))) u_row_count_pick (
    .select (row_rq_valid),
    .low    (row_count_low),
    .high   (row_count_high),
    .picked (row_count_next)
  );

  sos_pick #(.WIDTH($bits(side_count_t))) u_col_count_pick (
    .select (col_rq_valid),
    .low    (col_count_low),
    .high   (col_count_high),
    .picked (col_count_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {row_reads_q, row_ahead_q, row_ahead_two_q, row_wbs_q, row_head_next_q, row_open_q, row_return_q} <= COUNT_START;
      {col_reads_q, col_ahead_q, col_ahead_two_q, col_wbs_q, col_head_next_q, col_open_q, col_return_q} <= COUNT_START;
      row_buffered_q <= '0;
      row_credit_q <= '0;
      col_buffered_q <= '0;
      col_credit_q <= '0;
    end else begin
      {row_reads_q, row_ahead_q, row_ahead_two_q, row_wbs_q, row_head_next_q, row_open_q, row_return_q} <= row_count_next;
      {col_reads_q, col_ahead_q, col_ahead_two_q, col_wbs_q, col_head_next_q, col_open_q, col_return_q} <= col_count_next;
      if (swap_now) begin
        row_buffered_q <= '0;
        row_credit_q <= '0;
        col_buffered_q <= '0;
        col_credit_q <= '0;
      end else begin
        row_buffered_q <= row_buffered_next;
        row_credit_q <= row_credit_sum - 5'(row_wb_accept);
        col_buffered_q <= col_buffered_next;
        col_credit_q <= col_credit_sum - 6'(col_wb_accept);
      end
    end
  end

  // Clear the next write-back count on a swap
  logic [1:0] row_buffered_load;
  logic [1:0] col_buffered_load;

  assign row_buffered_load = swap_now ? 2'd0 : row_buffered_next;
  assign col_buffered_load = swap_now ? 2'd0 : col_buffered_next;

  // Decode the buffer room a cycle early
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_room_read_q <= 1'b1;
      row_room_read_taken_q <= 1'b1;
      row_room_idle_q <= 1'b1;
      row_room_idle_taken_q <= 1'b1;
      col_room_read_q <= 1'b1;
      col_room_read_taken_q <= 1'b1;
      col_room_idle_q <= 1'b1;
      col_room_idle_taken_q <= 1'b1;
    end else begin
      row_room_read_q <= row_buffered_load != 2'd2;
      row_room_read_taken_q <= row_buffered_load == 2'd0;
      row_room_idle_q <= row_buffered_load != 2'd3;
      row_room_idle_taken_q <= row_buffered_load <= 2'd1;
      col_room_read_q <= col_buffered_load != 2'd2;
      col_room_read_taken_q <= col_buffered_load == 2'd0;
      col_room_idle_q <= col_buffered_load != 2'd3;
      col_room_idle_taken_q <= col_buffered_load <= 2'd1;
    end
  end

  // Copy the write-back flag for every bank of both candidates without a
  // read, because the shared flag needed four levels of fanout buffers.
  // Each copy is a scalar flop since synthesis merges equal bits of one
  // vector register even under keep.
  for (genvar b = 0; b < 8; b++) begin : g_wb_copy
    logic row_alone_q;
    logic row_beside_q;
    logic col_alone_q;
    logic col_beside_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_alone_q <= 1'b0;
        row_beside_q <= 1'b0;
        col_alone_q <= 1'b0;
        col_beside_q <= 1'b0;
      end else begin
        row_alone_q <= row_buffered_load != 2'd0;
        row_beside_q <= row_buffered_load != 2'd0;
        col_alone_q <= col_buffered_load != 2'd0;
        col_beside_q <= col_buffered_load != 2'd0;
      end
    end

    assign row_wb_copies[0][b] = row_alone_q;
    assign row_wb_copies[1][b] = row_beside_q;
    assign col_wb_copies[0][b] = col_alone_q;
    assign col_wb_copies[1][b] = col_beside_q;
  end

  // Register the flags for both outcomes
  flags_t flags_next [4];

  for (genvar choice = 0; choice < 4; choice++) begin : g_flags
    localparam int ROW_NOW = (choice % 2 == 1) ? AT_AHEAD : AT_POS;
    localparam int ROW_NEXT = (choice % 2 == 1) ? AT_TWO : AT_AHEAD;
    localparam int COL_NOW = (choice / 2 == 1) ? AT_AHEAD : AT_POS;
    localparam int COL_NEXT = (choice / 2 == 1) ? AT_TWO : AT_AHEAD;

    logic            row_moves;
    logic            col_moves;
    logic [7:0]      row_head_share [5];
    logic [7:0]      col_head_share [5];
    logic [7:0][2:0] occupancy;

    // Move the shares with the positions
    assign row_moves = row_has_wb & (choice % 2 == 0);
    assign col_moves = col_has_wb & (choice / 2 == 0);

    for (genvar point = 0; point < 5; point++) begin : g_point
      assign row_head_share[point] = row_moves ? share_table[AT_STEP][point] : share_table[AT_HEAD][point];
      assign col_head_share[point] = col_moves ? share_table[point][AT_STEP] : share_table[point][AT_HEAD];
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign occupancy[b] = occupancy_next[choice][b];
    end

    // Pack the fields in declaration order
    assign flags_next[choice] = {
      row_need[choice],
      row_held_ahead_next[choice],
      row_mark_keep[choice],
      row_marked_ahead_next[choice],
      row_head_held_next[choice],
      row_head_marked_next[choice],
      col_need[choice],
      col_held_ahead_next[choice],
      col_mark_keep[choice],
      col_marked_ahead_next[choice],
      col_head_held_next[choice],
      col_head_marked_next[choice],
      occupancy,
      share_table[ROW_NOW][COL_NOW],
      share_table[ROW_NEXT][COL_NOW],
      share_table[ROW_NOW][COL_NEXT],
      share_table[ROW_NEXT][COL_NEXT],
      col_head_share[ROW_NOW],
      col_head_share[ROW_NEXT],
      row_head_share[COL_NOW],
      row_head_share[COL_NEXT],
      row_moves ? col_head_share[AT_STEP] : col_head_share[AT_HEAD]
    };
  end

  flags_t flags_low [2];
  flags_t flags_high [2];
  flags_t flags_picked [2];

  for (genvar col_read = 0; col_read < 2; col_read++) begin : g_flags_pick
    assign flags_low[col_read] = swap_now ? FLAGS_START : flags_next[{1'(col_read), 1'b0}];
    assign flags_high[col_read] = swap_now ? FLAGS_START : flags_next[{1'(col_read), row_rq_ready_copy}];

    sos_pick #(.WIDTH($bits(flags_t))) u_pick (
      .select (row_rq_valid),
      .low    (flags_low[col_read]),
      .high   (flags_high[col_read]),
      .picked (flags_picked[col_read])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_pair_q[0] <= FLAGS_START;
      flags_pair_q[1] <= FLAGS_START;
    end else begin
      flags_pair_q[0] <= flags_picked[0];
      flags_pair_q[1] <= flags_picked[1];
    end
  end

  // Keep one copy of each set select for each tile
  // The sets select the roles of every macro pin in a tile, and a single
  // flop drove all eight tiles across the die (run layout-3).
  for (genvar copy = 0; copy < 8; copy++) begin : g_active_copy
    logic active_copy_q;
    logic fill_set_copy_q;
    logic ro_set_copy_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_copy_q <= 1'b0;
        fill_set_copy_q <= 1'b0;
        ro_set_copy_q <= 1'b0;
      end else begin
        if (swap_now) begin
          active_copy_q <= fill_set;
        end
        fill_set_copy_q <= fill_set_next;
        if (ro_start) begin
          ro_set_copy_q <= ro_next_q;
        end
      end
    end

    assign active_set[copy] = active_copy_q;
    assign tile_fill_set[copy] = fill_set_copy_q;
    assign tile_ro_set[copy] = ro_set_copy_q;
  end

  // Replicate the registered column accept
  for (genvar copy = 0; copy < 16; copy++) begin : g_col_read
    logic col_read_copy_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        col_read_copy_q <= 1'b0;
      end else begin
        col_read_copy_q <= col_accept & ~swap_now;
      end
    end

    assign col_read_copies[copy] = col_read_copy_q;
  end

  // Write the tracker arrays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < ROW_SLOTS; slot++) begin
        row_mark_q[slot] <= '0;
      end
      for (int slot = 0; slot < COL_SLOTS; slot++) begin
        col_mark_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < ROW_SLOTS; slot++) begin
        for (int b = 0; b < 8; b++) begin
          if (row_write && row_write_slot == 4'(slot)) begin
            row_mark_q[slot][b] <= row_write_value[b];
          end else if (row_cross[b] && row_cross_slot[b] == 4'(slot)) begin
            row_mark_q[slot][b] <= 1'b1;
          end
        end
      end
      for (int slot = 0; slot < COL_SLOTS; slot++) begin
        for (int b = 0; b < 8; b++) begin
          if (col_write && col_write_slot == 6'(slot)) begin
            col_mark_q[slot][b] <= col_write_value[b];
          end else if (col_cross[b] && col_cross_slot[b] == 6'(slot)) begin
            col_mark_q[slot][b] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
