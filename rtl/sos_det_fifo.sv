// Detector stream FIFO

module sos_det_fifo (
  input  logic        chan_clk,
  input  logic        chan_rst_sync_n,
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  input  logic        det_tag,
  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        fifo_valid,
  output logic [65:0] fifo_word,
  input  logic        fifo_take,
  output logic        fifo_flush,
  input  logic        scan_en
);

  // 4 iterations, 16 tracks, early stall off
  localparam logic [6:0] CONFIG_RESET = 7'h24;

  localparam logic [1:0] CHAN_RESET_WAIT = 2'd0;
  localparam logic [1:0] CHAN_ARMED      = 2'd1;
  localparam logic [1:0] CHAN_RUN        = 2'd2;
  localparam logic [1:0] CHAN_CONFIRM    = 2'd3;

  // Main side phases, with the request low and with it high
  localparam logic [1:0] MAIN_QUIET_0  = 2'd0;
  localparam logic [1:0] MAIN_QUIET_1  = 2'd1;
  localparam logic [1:0] MAIN_QUIET_2  = 2'd2;
  localparam logic [1:0] MAIN_RAISE    = 2'd3;
  localparam logic [1:0] MAIN_REQUEST  = 2'd0;
  localparam logic [1:0] MAIN_RUN      = 2'd1;

  logic [15:0][65:0] storage;
  logic [4:0]        write_gray_q;
  logic [4:0]        read_gray_q;
  logic              req_q;
  logic              ack_q;

  // Channel side

  logic        in_valid_q;
  logic        in_tag_q;
  logic [63:0] in_data_q;
  logic        det_ready_q;
  logic        accept;

  assign accept    = det_valid && det_ready_q;
  assign det_ready = det_ready_q;

  // Register the detector beat
  always_ff @(posedge chan_clk or negedge chan_rst_sync_n) begin
    if (!chan_rst_sync_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge chan_clk) begin
    in_tag_q  <= det_tag;
    in_data_q <= det_data;
  end

  // Synchronize the request and the read pointer
  logic       req_sync;
  logic [4:0] read_gray_sync;
  logic [4:0] read_bin_sync;

  // Reset to 1: after a channel reset alone the request must be seen low
  // for real before the write pointer is cleared under a running reader.
  sos_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (chan_clk),
    .rst_n(chan_rst_sync_n),
    .d    (req_q),
    .q    (req_sync)
  );

  sos_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk  (chan_clk),
    .rst_n(chan_rst_sync_n),
    .d    (read_gray_q),
    .q    (read_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_bin
    assign read_bin_sync[bit_index] = ^read_gray_sync[4:bit_index];
  end

  // Decode the registered beat
  logic       in_config;
  logic       in_beat;
  logic       config_legal;
  logic       beat_start;
  logic [9:0] beat_count_q;
  logic [6:0] held_config_q;
  logic [6:0] held_config_next;
  logic       discard_q;

  assign in_config        = in_valid_q && in_tag_q;
  assign in_beat          = in_valid_q && !in_tag_q;
  assign config_legal     = (in_data_q[3:0] != 4'd0) && (in_data_q[5:4] != 2'd3);
  assign beat_start       = beat_count_q == 10'd0;
  assign held_config_next = (in_config && config_legal) ? in_data_q[6:0] : held_config_q;

  // Handshake with the main side
  logic [1:0] chan_state_q;
  logic [1:0] chan_state_next;
  logic [2:0] wait_count_q;
  logic       leave_run;
  logic       arm;
  logic       answer;
  logic       withdrawn;
  logic       insert;
  logic       clear_write;

  // Hold the acknowledge low for eight cycles after a channel reset, so that
  // a main side that already waits with its request high sees it fall. A
  // request still high after that belongs to such a waiting main side, which
  // reads nothing.
  assign arm       = (chan_state_q == CHAN_RESET_WAIT) && (wait_count_q == 3'd7);
  assign leave_run = (chan_state_q == CHAN_RUN) && !req_sync;
  assign answer    = (chan_state_q == CHAN_ARMED) && req_sync;
  assign withdrawn = (chan_state_q == CHAN_CONFIRM) && !req_sync;

  // Open the stream only for a request that was still high at the edge
  // after the answer, which the synchronizer shows at the third edge. A
  // request that a main reset withdrew before the answer gets no beat.
  assign insert      = (chan_state_q == CHAN_CONFIRM) && req_sync && (wait_count_q == 3'd2);
  assign clear_write = arm || leave_run;

  always_comb begin
    case (chan_state_q)
      CHAN_RESET_WAIT: chan_state_next = arm ? CHAN_ARMED : CHAN_RESET_WAIT;
      CHAN_ARMED:      chan_state_next = answer ? CHAN_CONFIRM : CHAN_ARMED;
      CHAN_CONFIRM:    chan_state_next = withdrawn ? CHAN_ARMED : (insert ? CHAN_RUN : CHAN_CONFIRM);
      default:         chan_state_next = leave_run ? CHAN_ARMED : CHAN_RUN;
    endcase
  end

  // Track the stream state
  always_ff @(posedge chan_clk or negedge chan_rst_sync_n) begin
    if (!chan_rst_sync_n) begin
      chan_state_q  <= CHAN_RESET_WAIT;
      wait_count_q  <= 3'd0;
      ack_q         <= 1'b0;
      beat_count_q  <= 10'd0;
      held_config_q <= CONFIG_RESET;
      discard_q     <= 1'b1;
    end else begin
      chan_state_q  <= chan_state_next;
      wait_count_q  <= (chan_state_next == chan_state_q) ? wait_count_q + 3'd1 : 3'd0;
      ack_q         <= (chan_state_next == CHAN_CONFIRM) || (chan_state_next == CHAN_RUN);
      beat_count_q  <= beat_count_q + {9'd0, in_beat};
      held_config_q <= held_config_next;
      discard_q     <= insert || (discard_q && !(in_beat && beat_start));
    end
  end

  // Count chan_clk cycles for the main side's quiet wait
  logic [3:0] tick_count_q;

  always_ff @(posedge chan_clk or negedge chan_rst_sync_n) begin
    if (!chan_rst_sync_n) begin
      tick_count_q <= 4'd0;
    end else begin
      tick_count_q <= tick_count_q + 4'd1;
    end
  end

  // Select the word to write
  logic        write_beat;
  logic        write_enable;
  logic [65:0] write_word;
  logic [4:0]  write_bin_q;
  logic [4:0]  write_bin_next;

  assign write_beat     = (chan_state_q == CHAN_RUN) && req_sync && in_valid_q && (in_tag_q ? config_legal : (beat_start || !discard_q));
  assign write_enable   = write_beat || insert;
  assign write_word     = insert ? {2'b01, 57'd0, held_config_next} : {in_beat && beat_start, in_tag_q, in_data_q};
  assign write_bin_next = clear_write ? 5'd0 : write_bin_q + {4'd0, write_enable};

  // Pointers have no reset. Each side clears its own pointer in the
  // handshake once the other side has stopped reading it, so no pointer
  // jumps under a running synchronizer.
  always_ff @(posedge chan_clk) begin
    write_bin_q  <= write_bin_next;
    write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
  end

  // Store the word
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry_q;

    sos_cg u_cg (
      .clk    (chan_clk),
      .enable (write_enable && (write_bin_q[3:0] == 4'(entry))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_word;
    end

    assign storage[entry] = entry_q;
  end

  // Compute det_ready with room for the beat held in the input register
  logic [4:0] used_next;

  assign used_next = write_bin_next - read_bin_sync;

  always_ff @(posedge chan_clk or negedge chan_rst_sync_n) begin
    if (!chan_rst_sync_n) begin
      det_ready_q <= 1'b0;
    end else begin
      det_ready_q <= (chan_state_next == CHAN_RUN) && ({1'b0, used_next} + {5'd0, accept} < 6'd16);
    end
  end

  // Main side

  // Synchronize the acknowledge, the write pointer and the channel tick
  logic       ack_sync;
  logic [4:0] write_gray_sync;
  logic       tick_sync;

  // Reset to 1: the read pointer is cleared only after the channel side
  // has been seen to stop reading it.
  sos_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (ack_q),
    .q    (ack_sync)
  );

  sos_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

  // Reset to 0: the quiet wait starts on a 1, so the reset value is never
  // taken for a tick.
  sos_sync #(
    .WIDTH(1)
  ) u_tick_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (tick_count_q[3]),
    .q    (tick_sync)
  );

  // Step the request through the handshake
  // After a reset or a flush the request stays low until the acknowledge has
  // been seen low while the channel tick changed three times. Only the last
  // two changes are sure to come from chan_clk edges after the request fell,
  // and they are eight edges apart, so any answer to a request that a reset
  // cut short has been raised and taken back before the new request rises.
  // The phase keeps its binary code, because a one-hot recoding would add
  // clk flops to scan chains that are full.
  (* fsm_encoding = "none" *)
  logic [1:0] main_phase_q;
  logic [1:0] main_phase_next;
  logic       req_next;
  logic       tick_expected;
  logic       quiet_step;
  logic       main_run;
  logic       clear_read;
  logic       ack_lost;
  logic       flush_q;

  assign tick_expected = (main_phase_q == MAIN_QUIET_1) ? 1'b0 : 1'b1;
  assign quiet_step    = !req_q && !ack_sync && (tick_sync == tick_expected);
  assign main_run      = req_q && (main_phase_q == MAIN_RUN);
  assign clear_read    = !req_q && (main_phase_q == MAIN_QUIET_2) && quiet_step;
  assign ack_lost      = main_run && !ack_sync;

  always_comb begin
    req_next        = req_q;
    main_phase_next = main_phase_q;
    if (!req_q) begin
      if (main_phase_q == MAIN_RAISE) begin
        req_next        = 1'b1;
        main_phase_next = MAIN_REQUEST;
      end else if (ack_sync) begin
        main_phase_next = MAIN_QUIET_0;
      end else if (quiet_step) begin
        main_phase_next = main_phase_q + 2'd1;
      end
    end else begin
      case (main_phase_q)
        MAIN_REQUEST: begin
          main_phase_next = ack_sync ? MAIN_RUN : MAIN_REQUEST;
        end
        MAIN_RUN: begin
          req_next        = ack_sync;
          main_phase_next = ack_sync ? MAIN_RUN : MAIN_QUIET_0;
        end
        default: begin
          req_next        = 1'b0;
          main_phase_next = MAIN_QUIET_0;
        end
      endcase
    end
  end

  // Raise the request one cycle after the read pointer is cleared, so that
  // the channel side sees the cleared pointer once it sees the request.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      main_phase_q <= MAIN_QUIET_0;
      req_q        <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      main_phase_q <= main_phase_next;
      req_q        <= req_next;
      flush_q      <= ack_lost;
    end
  end

  assign fifo_flush = flush_q;

  // Read the FIFO
  logic [4:0] read_bin_q;
  logic [4:0] read_bin_next;
  logic       take;

  assign fifo_valid    = main_run && (read_gray_q != write_gray_sync);
  assign fifo_word     = storage[read_bin_q[3:0]];
  assign take          = fifo_valid && fifo_take;
  assign read_bin_next = clear_read ? 5'd0 : read_bin_q + {4'd0, take};

  always_ff @(posedge clk) begin
    read_bin_q  <= read_bin_next;
    read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
  end

endmodule
