// Fill writer

module sos_fill (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic [65:0]  fifo_word,
  input  logic         fifo_flush,
  output logic         fifo_take,
  input  logic         ro_needed,
  input  logic [8:0]   ro_count,
  input  logic         swap,
  output logic         fill_done,
  output logic [3:0]   fill_iterations,
  output logic         fill_early_stall,
  output logic [7:0]   fill_wr_en,
  output logic [63:0]  fill_wr_addr,
  output logic [255:0] fill_wr_data
);

  localparam logic [1:0] TRACKS_4  = 2'd0;
  localparam logic [1:0] TRACKS_8  = 2'd1;
  localparam logic [1:0] TRACKS_16 = 2'd2;

  // Staging queue state

  logic       head_q;
  logic [1:0] count_q;
  logic       phase_q;
  logic       fill_index;

  assign fill_index = head_q ^ count_q[0];

  // Take words from the FIFO

  logic        word_start;
  logic        word_config;
  logic        hunting_q;
  logic        skip;
  logic        take_beat;
  logic [9:0]  beat_q;
  logic        last_beat;
  logic        buffer_complete;
  logic [3:0]  pending_iterations_q;
  logic [1:0]  pending_tracks_q;
  logic        pending_early_q;
  logic [3:0]  pending_iterations;
  logic [1:0]  pending_tracks;
  logic        pending_early;
  logic        set_follow;
  logic [3:0]  set_iterations_q;
  logic [1:0]  set_tracks_q;
  logic        set_early_q;

  assign word_start  = fifo_word[65];
  assign word_config = fifo_word[64];
  assign skip        = hunting_q && !word_start;
  assign fifo_take   = fifo_valid && (word_config || skip || count_q != 2'd2);
  assign take_beat   = fifo_valid && !word_config && !skip && count_q != 2'd2;
  assign last_beat   = beat_q == 10'd1023;

  assign pending_iterations = (fifo_valid && word_config) ? fifo_word[3:0] : pending_iterations_q;
  assign pending_tracks     = (fifo_valid && word_config) ? fifo_word[5:4] : pending_tracks_q;
  assign pending_early      = (fifo_valid && word_config) ? fifo_word[6] : pending_early_q;

  // Mirror the pending configuration into the set registers between sets,
  // so that the staging selects come straight from flops.
  assign set_follow = hunting_q || fifo_flush || (take_beat && last_beat);

  // A buffer holds eight beats, or four with 4 tracks
  assign buffer_complete = (set_tracks_q == TRACKS_4) ? beat_q[1:0] == 2'd3 : beat_q[2:0] == 3'd7;

  // Follow the set position and its configuration
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      hunting_q            <= 1'b1;
      beat_q               <= 10'd0;
      pending_iterations_q <= 4'd4;
      pending_tracks_q     <= TRACKS_16;
      pending_early_q      <= 1'b0;
      set_iterations_q     <= 4'd4;
      set_tracks_q         <= TRACKS_16;
      set_early_q          <= 1'b0;
    end else begin
      if (fifo_flush) begin
        hunting_q <= 1'b1;
        beat_q    <= 10'd0;
      end else if (take_beat) begin
        hunting_q <= last_beat;
        beat_q    <= beat_q + 10'd1;
      end

      pending_iterations_q <= pending_iterations;
      pending_tracks_q     <= pending_tracks;
      pending_early_q      <= pending_early;

      if (set_follow) begin
        set_iterations_q <= pending_iterations;
        set_tracks_q     <= pending_tracks;
        set_early_q      <= pending_early;
      end
    end
  end

  // Gather each bank's lane from the beat

  logic [15:0][3:0] value;
  logic [7:0][15:0] payload;
  logic [2:0]       take_rotate;
  logic [127:0]     rotate_by_one;
  logic [127:0]     rotate_by_two;
  logic [7:0][15:0] rotated;

  assign value = fifo_word[63:0];

  // Lane t carries the values of track t in column order: two of them with
  // 8 or 16 tracks, four with 4 tracks (lanes 4 to 7 then go unused).
  for (genvar lane = 0; lane < 8; lane++) begin : g_payload
    assign payload[lane][3:0]  = value[lane];
    assign payload[lane][15:8] = {value[(lane % 4) + 12], value[(lane % 4) + 8]};
    if (lane < 4) begin : g_shared
      assign payload[lane][7:4] = (set_tracks_q == TRACKS_4) ? value[lane + 4] : value[lane + 8];
    end else begin : g_wide
      assign payload[lane][7:4] = value[lane + 8];
    end
  end

  always_comb begin
    case (set_tracks_q)
      TRACKS_16: take_rotate = beat_q[5:3];
      TRACKS_8:  take_rotate = beat_q[4:2];
      default:   take_rotate = {beat_q[3] ^ beat_q[5], beat_q[2:1]};
    endcase
  end

  // Rotate lane l onto bank (l + rotate) mod 8
  assign rotate_by_one = take_rotate[0] ? {payload[6:0], payload[7]} : payload;
  assign rotate_by_two = take_rotate[1] ? {rotate_by_one[95:0], rotate_by_one[127:96]} : rotate_by_one;
  assign rotated       = take_rotate[2] ? {rotate_by_two[63:0], rotate_by_two[127:64]} : rotate_by_two;

  // Choose the words that this beat extends
  logic [1:0][7:0] word_enable;

  for (genvar bank = 0; bank < 8; bank++) begin : g_take_bank
    logic [2:0] lane;

    assign lane = 3'(bank) - take_rotate;

    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      always_comb begin
        case (set_tracks_q)
          TRACKS_16: word_enable[phase][bank] = 1'b1;
          TRACKS_8:  word_enable[phase][bank] = beat_q[2] == 1'(phase);
          default:   word_enable[phase][bank] = beat_q[1] == 1'(phase) && lane < 3'd4;
        endcase
      end
    end
  end

  // Register the beat's lanes and word enables. The staging words spread
  // over the hub toward their banks, so the FIFO read and the lane rotation
  // end in these flops beside the FIFO, and the words shift a cycle later.
  logic [7:0][15:0]     shift_value_q;
  logic [7:0][1:0]      shift_tracks;
  logic [1:0][1:0][7:0] shift_enable_q;
  logic                 complete_q;

  always_ff @(posedge clk) begin
    if (take_beat) begin
      shift_value_q <= rotated;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      shift_enable_q <= '0;
      complete_q     <= 1'b0;
    end else begin
      complete_q     <= take_beat && buffer_complete;
      for (int buffer = 0; buffer < 2; buffer++) begin
        shift_enable_q[buffer] <= (take_beat && fill_index == 1'(buffer)) ? word_enable : '0;
      end
    end
  end

  // Copy the track count for each pair of neighbouring banks
  // The eight copies were one vector register, which synthesis merged into
  // one, and its decode fanned out to all 1,024 staging flops: from the
  // beat registers at the FIFO that path placed at -1.015 ns (run
  // layout-37). Each copy is a scalar register with keep. Two neighbouring
  // banks share one, so that the clk scan chains stay within 700 flops.
  for (genvar pair = 0; pair < 4; pair++) begin : g_tracks_copy
    logic [1:0] tracks_copy_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        tracks_copy_q <= TRACKS_16;
      end else begin
        tracks_copy_q <= set_tracks_q;
      end
    end

    assign shift_tracks[2*pair]   = tracks_copy_q;
    assign shift_tracks[2*pair+1] = tracks_copy_q;
  end

  // Shift the new values into the staging words
  wire [7:0][3:0][31:0] stage_word;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic        word_clk;
        logic [31:0] word_q;
        logic [31:0] word_next;

        sos_cg u_cg (
          .clk    (clk),
          .enable (shift_enable_q[buffer][phase][bank]),
          .scan_en(scan_en),
          .gclk   (word_clk)
        );

        always_comb begin
          case (shift_tracks[bank])
            TRACKS_16: word_next = {shift_value_q[bank][4*phase +: 4], word_q[31:4]};
            TRACKS_8:  word_next = {shift_value_q[bank][7:0], word_q[31:8]};
            default:   word_next = {shift_value_q[bank][15:0], word_q[31:16]};
          endcase
        end

        always_ff @(posedge word_clk) begin
          word_q <= word_next;
        end

        assign stage_word[bank][2*buffer + phase] = word_q;
      end
    end
  end

  // Record where each full buffer belongs
  logic [1:0][1:0] meta_tracks_q;
  logic [1:0][7:0] meta_block_q;
  logic [1:0][3:0] meta_iterations_q;
  logic [1:0]      meta_early_q;

  always_ff @(posedge clk) begin
    if (take_beat && buffer_complete) begin
      meta_tracks_q[fill_index]     <= set_tracks_q;
      meta_block_q[fill_index]      <= beat_q[9:2];
      meta_iterations_q[fill_index] <= set_iterations_q;
      meta_early_q[fill_index]      <= set_early_q;
    end
  end

  // Issue the head buffer

  logic [1:0] head_tracks;
  logic [7:0] head_block;
  logic       head_last;
  logic [2:0] issue_rotate;
  logic [7:0] limit_q;
  logic       issue;
  logic       free;

  assign head_tracks = meta_tracks_q[head_q];
  assign head_block  = meta_block_q[head_q];
  assign head_last   = head_block == 8'hFF;

  // Rotate the lanes for the head's phase
  always_comb begin
    case (head_tracks)
      TRACKS_16: issue_rotate = head_block[3:1];
      TRACKS_8:  issue_rotate = {head_block[2:1], phase_q};
      default:   issue_rotate = {head_block[1] ^ head_block[3], head_block[0], phase_q};
    endcase
  end

  // Take the highest address of the next cycle's phase as its interlock
  // limit, a cycle ahead, for both outcomes of the issue
  // With the limit decoded from the head's record in the issue cycle, the
  // issue decision ran about 20 gates before its wire to the banks' copies
  // of the head and phase (-1.424 ns placed, run layout-38). Decoded from
  // the next head's record behind the issue, it made the register's own
  // path the worst at global route (-1.04 ns, run layout-39), so both
  // outcomes are decoded beside the issue and the issue picks one. The
  // record of a buffer is written when its last beat is taken, and the
  // buffer cannot issue in the next cycle, so the limit taken from the
  // records a cycle early is never stale when the issue uses it.
  logic [7:0] limit_idle;
  logic [7:0] limit_issue;
  logic [7:0] limit_next;

  always_comb begin
    case (head_tracks)
      TRACKS_16: limit_idle = {head_block[7:5], phase_q, 3'b111, head_block[4]};
      TRACKS_8:  limit_idle = {head_block[7:4], 3'b111, head_block[3]};
      default:   limit_idle = {head_block[7:3], 2'b11, head_block[2]};
    endcase
  end

  // Issue in phase 1 frees the head, so the next record is the other one
  logic       issue_head;
  logic [1:0] issue_tracks;
  logic [7:2] issue_block;

  assign issue_head   = head_q ^ phase_q;
  assign issue_tracks = meta_tracks_q[issue_head];
  assign issue_block  = meta_block_q[issue_head][7:2];

  always_comb begin
    case (issue_tracks)
      TRACKS_16: limit_issue = {issue_block[7:5], ~phase_q, 3'b111, issue_block[4]};
      TRACKS_8:  limit_issue = {issue_block[7:4], 3'b111, issue_block[3]};
      default:   limit_issue = {issue_block[7:3], 2'b11, issue_block[2]};
    endcase
  end

  assign limit_next = issue ? limit_issue : limit_idle;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      limit_q <= 8'd0;
    end else begin
      limit_q <= limit_next;
    end
  end

  // A buffer completed in the previous cycle is in the staging words one
  // cycle later, so it cannot issue yet when it is the only one queued.
  assign issue = count_q != 2'd0 && !(count_q == 2'd1 && complete_q) && !fill_done && (!ro_needed || ro_count > {1'b0, limit_q});

  // Copy the queue head and phase for the word selects of each pair of
  // neighbouring banks
  // The single head register drove the 256 word selects of all banks as
  // well as the issue control, and placed 1 mm and more from both; its
  // path to fill_done was the worst before placement repair (-8.586 ns).
  logic [3:0] head_copy;
  logic [3:0] phase_copy;

  for (genvar pair = 0; pair < 4; pair++) begin : g_issue_copy
    logic head_copy_q;
    logic phase_copy_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        head_copy_q  <= 1'b0;
        phase_copy_q <= 1'b0;
      end else begin
        head_copy_q  <= head_q ^ free;
        phase_copy_q <= phase_q ^ issue;
      end
    end

    assign head_copy[pair]  = head_copy_q;
    assign phase_copy[pair] = phase_copy_q;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_issue_bank
    logic [2:0]       lane;
    logic             bank_valid;
    logic [7:0]       address;
    logic             out_clk;
    logic [3:0][31:0] bank_words;
    logic [7:0]       address_q;
    logic [31:0]      data_q;

    assign lane       = 3'(bank) - issue_rotate;
    assign bank_words = stage_word[bank];

    always_comb begin
      case (head_tracks)
        TRACKS_16: address = {head_block[7:5], phase_q, lane, head_block[4]};
        TRACKS_8:  address = {head_block[7:4], lane, head_block[3]};
        default:   address = {head_block[7:3], lane[1:0], head_block[2]};
      endcase
    end

    assign bank_valid = head_tracks != TRACKS_4 || lane < 3'd4;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        fill_wr_en[bank] <= 1'b0;
      end else begin
        fill_wr_en[bank] <= issue && bank_valid;
      end
    end

    sos_cg u_out_cg (
      .clk    (clk),
      .enable (issue && bank_valid),
      .scan_en(scan_en),
      .gclk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      address_q <= address;
      data_q    <= bank_words[{head_copy[bank/2], phase_copy[bank/2]}];
    end

    assign fill_wr_addr[8*bank +: 8]  = address_q;
    assign fill_wr_data[32*bank +: 32] = data_q;
  end

  // Advance the queue. A flush leaves staged buffers of the dropped set in
  // place: they issue ahead of the next set, which rewrites every word.
  assign free = issue && phase_q;

  // Keep the queue registers apart from the banks' copies, which synthesis
  // would otherwise take for them
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      head_q  <= 1'b0;
      count_q <= 2'd0;
      phase_q <= 1'b0;
    end else begin
      head_q  <= head_q ^ free;
      count_q <= count_q + {1'b0, take_beat && buffer_complete} - {1'b0, free};
      phase_q <= phase_q ^ issue;
    end
  end

  // Report the finished set
  logic       done_q;
  logic [3:0] done_iterations_q;
  logic       done_early_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      done_q            <= 1'b0;
      done_iterations_q <= 4'd0;
      done_early_q      <= 1'b0;
    end else begin
      if (free && head_last) begin
        done_q            <= 1'b1;
        done_iterations_q <= meta_iterations_q[head_q];
        done_early_q      <= meta_early_q[head_q];
      end else if (swap) begin
        done_q <= 1'b0;
      end
    end
  end

  assign fill_done        = done_q;
  assign fill_iterations  = done_iterations_q;
  assign fill_early_stall = done_early_q;

endmodule
