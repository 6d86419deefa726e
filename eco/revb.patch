diff -ruN '--exclude=build' orig/design.json edit/design.json
--- a/design.json
+++ b/design.json
@@ -61,7 +61,9 @@
       "+test=config",
       "+test=rst_twice_a",
       "+test=rst_twice_b",
-      "+test=rst_chan_main"
+      "+test=rst_chan_main",
+      "+test=early_stall",
+      "+test=early_raise"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN '--exclude=build' orig/model/xcheck.mk edit/model/xcheck.mk
--- a/model/xcheck.mk
+++ b/model/xcheck.mk
@@ -2,7 +2,7 @@
 
 XCHECK_WORK = build/xcheck
 XCHECK_BENCH = $(XCHECK_WORK)/obj/bench
-XCHECK_RUNS = workload collide pause backpressure config rst_main rst_chan rst_twice_a rst_twice_b rst_chan_main
+XCHECK_RUNS = workload collide pause backpressure config rst_main rst_chan rst_twice_a rst_twice_b rst_chan_main early_stall early_raise
 XCHECK_CORRUPT = col_rd_data:3000:17
 
 .PHONY: model-xcheck
diff -ruN '--exclude=build' orig/rtl/sos_fill.sv edit/rtl/sos_fill.sv
--- a/rtl/sos_fill.sv
+++ b/rtl/sos_fill.sv
@@ -14,6 +14,8 @@
   output logic         fill_done,
   output logic [3:0]   fill_iterations,
   output logic         fill_early_stall,
+  output logic         early_stall,
+  output logic         early_stall_next,
   output logic [7:0]   fill_wr_en,
   output logic [63:0]  fill_wr_addr,
   output logic [255:0] fill_wr_data
@@ -445,6 +447,10 @@
     end
   end
 
+  // Hand the last configuration's early-stall bit to the scheduler at once
+  assign early_stall      = pending_early_q;
+  assign early_stall_next = pending_early;
+
   assign fill_done        = done_q;
   assign fill_iterations  = done_iterations_q;
   assign fill_early_stall = done_early_q;
diff -ruN '--exclude=build' orig/rtl/sos_sched.sv edit/rtl/sos_sched.sv
--- a/rtl/sos_sched.sv
+++ b/rtl/sos_sched.sv
@@ -45,6 +45,8 @@
 
   input  logic       fill_done,
   input  logic [3:0] fill_iterations,
+  input  logic       early_stall,
+  input  logic       early_stall_next,
   input  logic       ro_done,
   output logic       swap,
   output logic [7:0] active_set,
@@ -1307,13 +1309,47 @@
     );
   end
 
+  // Keep each occupancy one above the bank's entries while early stall is
+  // set, so that the window rule's limit of WIN_DEPTH allows one entry less.
+  // A change of the bit steps every count by one at the edge that loads it,
+  // and a swap, which clears the counts, starts them at the new bit.
+  logic   early_up;
+  logic   early_down;
+  logic   early_step;
+  flags_t flags_load [2];
+
+  assign early_up   = early_stall_next & ~early_stall & ~swap_now;
+  assign early_down = ~early_stall_next & early_stall & ~swap_now;
+  assign early_step = early_up | early_down | (early_stall_next & swap_now);
+
+  // Count up or down by one, bit by bit, so that each count takes few gates
+  for (genvar col_read = 0; col_read < 2; col_read++) begin : g_flags_bias
+    logic [7:0][2:0] stepped;
+
+    for (genvar b = 0; b < 8; b++) begin : g_bank
+      logic [2:0] count;
+      logic       carry_one;
+      logic       carry_two;
+
+      assign count      = flags_picked[col_read].occupancy[b];
+      assign carry_one  = count[0] ? early_up : early_down;
+      assign carry_two  = carry_one & (count[1] ^ early_down);
+      assign stepped[b] = {count[2] ^ carry_two, count[1] ^ carry_one, count[0] ^ early_step};
+    end
+
+    always_comb begin
+      flags_load[col_read] = flags_picked[col_read];
+      flags_load[col_read].occupancy = stepped;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags_pair_q[0] <= FLAGS_START;
       flags_pair_q[1] <= FLAGS_START;
     end else begin
-      flags_pair_q[0] <= flags_picked[0];
-      flags_pair_q[1] <= flags_picked[1];
+      flags_pair_q[0] <= flags_load[0];
+      flags_pair_q[1] <= flags_load[1];
     end
   end
 
diff -ruN '--exclude=build' orig/rtl/sos_top.sv edit/rtl/sos_top.sv
--- a/rtl/sos_top.sv
+++ b/rtl/sos_top.sv
@@ -79,6 +79,8 @@
   /* verilator lint_off UNUSEDSIGNAL */
   logic         fill_early_stall;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic         early_stall;
+  logic         early_stall_next;
 
   sos_det_fifo u_fifo (
     .chan_clk        (chan_clk),
@@ -124,6 +126,8 @@
     .fill_done        (fill_done),
     .fill_iterations  (fill_iterations),
     .fill_early_stall (fill_early_stall),
+    .early_stall      (early_stall),
+    .early_stall_next (early_stall_next),
     .fill_wr_en       (fill_wr_en),
     .fill_wr_addr     (fill_wr_addr),
     .fill_wr_data     (fill_wr_data)
@@ -214,6 +218,8 @@
     .win_col_pos     (win_col_pos),
     .fill_done       (fill_done),
     .fill_iterations (fill_iterations),
+    .early_stall     (early_stall),
+    .early_stall_next (early_stall_next),
     .ro_done         (ro_done),
     .swap            (swap),
     .active_set      (active_set),
Binary files orig/scripts/__pycache__/model_xcheck.cpython-311.pyc and edit/scripts/__pycache__/model_xcheck.cpython-311.pyc differ
diff -ruN '--exclude=build' orig/scripts/model_xcheck.py edit/scripts/model_xcheck.py
--- a/scripts/model_xcheck.py
+++ b/scripts/model_xcheck.py
@@ -26,7 +26,8 @@
            "hd_valid", "hd_data", "hd_last")
 RESET_LOW = ("row_rq_ready", "row_wb_ready", "col_rq_ready", "col_wb_ready", "hd_valid")
 RUNS = ("workload", "collide", "pause", "backpressure", "config", "rst_main", "rst_chan", "rst_twice_a", "rst_twice_b",
-        "rst_chan_main")
+        "rst_chan_main", "early_stall",
+        "early_raise")
 
 MISMATCH = 1
 CANNOT_COMPARE = 2
@@ -81,6 +82,8 @@
     starts = {}
     images = []
     decoded = {}
+    events = []
+    periods = None
     depth = None
     passed = False
     with open(path) as log:
@@ -101,17 +104,22 @@
             elif words[0] == "trace-set":
                 set_id, iterations, early_stall, tracks, cycle = (int(word) for word in words[1:6])
                 starts[set_id] = (iterations, early_stall, tracks, cycle)
+            elif words[0] == "trace-config":
+                events.append((int(words[1]), "config", int(words[2], 16)))
+            elif words[0] in ("trace-ready", "trace-rst-fall", "trace-chan-reset"):
+                events.append((int(words[1]), words[0][6:], 0))
             elif words[0] == "trace-image":
                 images.append((int(words[1]), int(words[2], 16), len(trace)))
             elif words[0] == "BENCH" and words[1:] == ["PASS"]:
                 passed = True
-            match = re.match(r"test \w+: .*WIN_DEPTH (\d+)", line)
+            match = re.match(r"test \w+: clk ([\d.]+) ns, chan_clk ([\d.]+) ns, WIN_DEPTH (\d+)", line)
             if match:
-                depth = int(match.group(1))
+                periods = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
+                depth = int(match.group(3))
             match = re.match(r"cycle \d+: set (\d+) decoded, (\d+) cycles", line)
             if match:
                 decoded[int(match.group(1))] = int(match.group(2))
-    return trace, starts, images, decoded, depth, passed
+    return trace, starts, images, decoded, events, periods, depth, passed
 
 
 def check_generator(starts, images):
@@ -132,14 +140,48 @@
     return sets
 
 
+# Early-stall changes from the detector stream
+def early_changes(events, periods):
+    """Changes of the early-stall flop that the stream asks for, as (write cycle, value, source), in order."""
+    clock_ps, channel_ps = periods
+    held = 0
+    fall = None
+    insert_expected = True
+    changes = []
+    for moment, kind, data in sorted(events):
+        flushed = fall is not None and moment - fall < 3 * channel_ps
+        if kind == "rst-fall":
+            fall = moment
+            insert_expected = True
+        elif kind == "chan-reset":
+            held = 0
+            insert_expected = True
+        elif kind == "config" and data & 15 and (data >> 4) & 3 != 3:
+            held = (data >> 6) & 1
+            if not flushed:
+                changes.append((moment, (moment + channel_ps) // clock_ps + 1, held, f"configuration word {data:x}"))
+        elif kind == "ready" and insert_expected and not flushed:
+            changes.append((moment, moment // clock_ps + 1, held, "held configuration after a flush"))
+            insert_expected = False
+
+    # Drop a word that an rst_n fall catches before the fill has surely taken it
+    falls = [moment for moment, kind, _ in events if kind == "rst-fall"]
+    kept = []
+    for moment, write, value, source in changes:
+        if not any(moment < fall <= (write + 2) * clock_ps for fall in falls):
+            kept.append((write, value, source))
+    return kept
+
+
 # Cycle-by-cycle comparison
-def compare(run, trace, sets, depth):
+def compare(run, trace, sets, depth, changes):
     if not trace:
         raise CannotCompare("the log holds no trace lines; was the bench run with +trace?")
     model = None
     compared = 0
     resets = 0
     swaps = []
+    waiting = deque(changes)
     progress = time.time()
 
     for number, ports in enumerate(trace):
@@ -164,7 +206,7 @@
 
         # Start a fresh model when rst_n is released. The state after a reset is the model's initial state.
         if model is None:
-            model = SosModel(win_depth=depth, revision="A")
+            model = SosModel(win_depth=depth, revision="B")
             model.cycle = cycle
             reads = [0, 0]
             iterations = None
@@ -182,6 +224,18 @@
                                f"trace {show(port, ports[port])}{note}")
             compared += 1
 
+        # Load each change at the fourth clk edge after its write, so that the readys follow from cycle w + 4
+        while waiting and waiting[0][0] + 2 < cycle:
+            write, value, source = waiting.popleft()
+            say(f"{run}: early stall {value} from the {source} written in cycle {write} falls in a reset")
+        while waiting and waiting[0][0] + 2 == cycle:
+            write, value, source = waiting.popleft()
+            if model.early_stall == value and not model.early_stall_changes:
+                continue
+            model.set_early_stall(cycle + 1, value)
+            say(f"{run}: early stall {value} from the {source} written in cycle {write}, "
+                f"expected in the readys from cycle {cycle + 2}")
+
         # Reads of the active set, counted from the trace
         reads[0] += ports["row_rq_valid"] & ports["row_rq_ready"]
         reads[1] += ports["col_rq_valid"] & ports["col_rq_ready"]
@@ -197,11 +251,13 @@
         if finished and following and following["rst_n"] and (following["row_rq_ready"] or following["col_rq_ready"]):
             if not sets:
                 raise Mismatch(f"a read ready rises in cycle {cycle + 1}, but no further set is complete in the trace")
-            set_id, iterations, early_stall, values, _ = sets.popleft()
-            data_set = model.add_fill(cycle, values, iterations, early_stall, name=f"set {set_id}")
+            # The set runs with the flop as the fill last loaded it, not with its own word's bit
+            set_id, iterations, _, values, _ = sets.popleft()
+            data_set = model.add_fill(cycle, values, iterations, model.early_stall, name=f"set {set_id}")
             swaps.append((set_id, data_set))
             reads = [0, 0]
-            say(f"{run}: set {set_id} swapped in cycle {cycle}, given to the model as its fill")
+            say(f"{run}: set {set_id} swapped in cycle {cycle}, given to the model as its fill, "
+                f"early stall {model.early_stall}")
 
         try:
             model.step(ports["row_rq_valid"], ports["row_wb_valid"], ports["row_wb_data"],
@@ -258,16 +314,17 @@
     if not os.path.exists(log):
         raise CannotCompare(f"no log {log}")
 
-    trace, starts, images, decoded, depth, passed = parse_log(log)
+    trace, starts, images, decoded, events, periods, depth, passed = parse_log(log)
     if depth is None:
-        raise CannotCompare(f"{log} does not name WIN_DEPTH")
+        raise CannotCompare(f"{log} does not name WIN_DEPTH and the clock periods")
+    changes = early_changes(events, periods)
     say(f"{run}: {len(trace)} cycles traced from cycle {trace[0]['cycle'] if trace else '-'}, "
-        f"{len(images)} data sets complete, WIN_DEPTH {depth}")
+        f"{len(images)} data sets complete, WIN_DEPTH {depth}, {len(changes)} early-stall changes in the stream")
     if arguments.corrupt:
         corrupt(trace, arguments.corrupt)
 
     sets = check_generator(starts, images)
-    cycles, compared, swaps, resets = compare(run, trace, sets, depth)
+    cycles, compared, swaps, resets = compare(run, trace, sets, depth, changes)
     check_set_cycles(run, swaps, decoded)
     if not passed:
         raise Mismatch(f"the bench itself did not pass, see {log}")
diff -ruN '--exclude=build' orig/tb/sos_tb.sv edit/tb/sos_tb.sv
--- a/tb/sos_tb.sv
+++ b/tb/sos_tb.sv
@@ -100,6 +100,7 @@
   string test_name;
   realtime clk_period = period_from_plusargs();
   int column_latency;
+  int row_latency;
   int cycle_limit;
 
   function automatic realtime period_from_plusargs();
@@ -229,6 +230,20 @@
   bit ready_if_read[2];
   bit ready_if_idle[2];
 
+  // Early-stall bit in force, and the changes that the fill has still to take. The simulated synchronizers
+  // resolve at once, so the fill takes a word written in cycle w at the fourth clk edge after the write, and the
+  // change shows in the readys from cycle w + 4 exactly. While the fill may hold words ahead of it, the change
+  // shows from cycle w + 4 at the earliest, and the swap of the set after it in the stream bounds it.
+  bit early_now;
+  bit early_pending[$];
+  int early_from[$];
+  int early_last_old[$];
+  int early_bound[$];
+  bit early_alt_valid;
+  bit early_alt_ready[2];
+  bit insert_expected;
+  realtime chan_edge_time;
+
   // Events seen by the scoreboard
   int count_joint_first;
   int count_joint_mid;
@@ -290,6 +305,10 @@
   int setup_column_reads;
   int setup_row_reads;
   int setup_timeout;
+  int column_hold_reads;
+  int column_release;
+  int last_read_cycle;
+  int last_config_cycle;
 
   // Channel side state (chan_clk domain)
   int chan_cycle;
@@ -391,6 +410,9 @@
 
   // Scoreboard: reset
   function automatic void clear_main_state();
+    // Return the flop to 0 and wait for the held word that the channel side puts into the FIFO again
+    clear_early();
+    insert_expected = 1'b1;
     active_valid = 1'b0;
     active = null;
     decode_ended = 1'b0;
@@ -464,6 +486,10 @@
     int bank = target_bank();
     Readout previous = bank_readout[bank];
 
+    // The fill took every configuration word ahead of this set's last beat
+    while (early_pending.size() > 0 && early_bound[0] <= set.id)
+      take_early(at);
+
     // Check the swap against what the fill could have done
     if (at < set.last_beat_cycle + 2)
       mismatch("row_rq_ready", "0", "1", $sformatf("Swap: set %0d swapped in cycle %0d, before its last beat (cycle %0d) could reach the fill",
@@ -502,8 +528,65 @@
              at, set.id, set.iterations, set.tracks, at - set.last_beat_cycle, latest);
   endfunction
 
+  // Scoreboard: early stall
+  function automatic int depth_for(bit early);
+    return early ? WIN_DEPTH - 1 : WIN_DEPTH;
+  endfunction
+
+  function automatic void expect_early(bit value, int write_cycle, bit exact, int bound);
+    bit last = early_pending.size() > 0 ? early_pending[early_pending.size() - 1] : early_now;
+    if (value == last)
+      return;
+    early_pending.push_back(value);
+    early_from.push_back(write_cycle + 4);
+    early_last_old.push_back(exact ? write_cycle + 3 : -1);
+    early_bound.push_back(bound);
+    if (exact)
+      $display("cycle %0d: early stall %0d written into the FIFO in cycle %0d, expected in the readys from cycle %0d",
+               cycle, value, write_cycle, write_cycle + 4);
+    else
+      $display("cycle %0d: early stall %0d written into the FIFO in cycle %0d, expected in the readys from cycle %0d behind words that the fill may hold",
+               cycle, value, write_cycle, write_cycle + 4);
+  endfunction
+
+  function automatic void take_early(int at);
+    early_now = early_pending.pop_front();
+    void'(early_from.pop_front());
+    void'(early_last_old.pop_front());
+    void'(early_bound.pop_front());
+    $display("cycle %0d: early stall %0d in force for the readys of cycle %0d", cycle, early_now, at + 1);
+  endfunction
+
+  function automatic void clear_early();
+    early_now = 1'b0;
+    early_pending.delete();
+    early_from.delete();
+    early_last_old.delete();
+    early_bound.delete();
+    early_alt_valid = 1'b0;
+  endfunction
+
+  // Words ahead in the FIFO wait only while a complete set waits for its swap or a readout holds the fill back
+  function automatic bit fill_may_hold();
+    Readout previous = bank_readout[target_bank()];
+    if (ready_sets.size() > (filling != null ? 0 : 1))
+      return 1'b1;
+    return previous != null && previous.last_issue < 0;
+  endfunction
+
   // Scoreboard: readys for the next cycle
   function automatic void next_readys(bit column_goes_first);
+    while (early_pending.size() > 0 && early_last_old[0] >= 0 && cycle + 1 > early_last_old[0])
+      take_early(cycle);
+    early_alt_valid = early_pending.size() > 0 && cycle + 1 >= early_from[0];
+    if (early_alt_valid) begin
+      readys_at(depth_for(early_pending[0]), column_goes_first, 1'b0);
+      early_alt_ready = exp_rq_ready;
+    end
+    readys_at(depth_for(early_now), column_goes_first, 1'b1);
+  endfunction
+
+  function automatic void readys_at(int depth, bit column_goes_first, bit record);
     int position[2];
     bit more[2];
     bit base[2];
@@ -515,7 +598,8 @@
     int first = column_goes_first ? COLUMN_SIDE : ROW_SIDE;
     int second = 1 - first;
 
-    joint_full_hold = 1'b0;
+    if (record)
+      joint_full_hold = 1'b0;
     read_turns_ready = '{1'b0, 1'b0};
     for (int side = 0; side < 2; side++) begin
       exp_rq_ready[side] = 1'b0;
@@ -557,7 +641,7 @@
     for (int side = 0; side < 2; side++) begin
       fits_alone[side] = 1'b1;
       for (int bank = 0; bank < 8; bank++)
-        if (need[side][bank] != 0 && occupancy[bank] + need[side][bank] > WIN_DEPTH)
+        if (need[side][bank] != 0 && occupancy[bank] + need[side][bank] > depth)
           fits_alone[side] = 1'b0;
     end
     fits[first] = fits_alone[first];
@@ -567,25 +651,25 @@
     for (int bank = 0; bank < 8; bank++) begin
       int reserve = exp_rq_ready[first] ? need[first][bank] + joint[bank] : 0;
       bit can_take = need[second][bank] != 0 || (joint[bank] != 0 && exp_rq_ready[first]);
-      if (can_take && occupancy[bank] + need[second][bank] + reserve > WIN_DEPTH)
+      if (can_take && occupancy[bank] + need[second][bank] + reserve > depth)
         fits[second] = 1'b0;
     end
     exp_rq_ready[second] = base[second] && !blocked[second] && fits[second];
 
     // Note a column held back only by the row's claim on a shared word in a full bank
-    if (first == ROW_SIDE && exp_rq_ready[0] && base[1] && !blocked[1] && fits_alone[1] && !fits[1])
+    if (record && first == ROW_SIDE && exp_rq_ready[0] && base[1] && !blocked[1] && fits_alone[1] && !fits[1])
       for (int bank = 0; bank < 8; bank++)
-        if (joint[bank] != 0 && occupancy[bank] == WIN_DEPTH)
+        if (joint[bank] != 0 && occupancy[bank] == depth)
           joint_full_hold = 1'b1;
 
     // Count the column-first cycles whose readys differ from the row-first order
-    if (first == COLUMN_SIDE) begin
+    if (record && first == COLUMN_SIDE) begin
       bit row_alone = base[0] && !blocked[0] && fits_alone[0];
       bit column_behind = base[1] && !blocked[1];
       for (int bank = 0; bank < 8; bank++) begin
         int reserve = row_alone ? need[0][bank] + joint[bank] : 0;
         bit can_take = need[1][bank] != 0 || (joint[bank] != 0 && row_alone);
-        if (can_take && occupancy[bank] + need[1][bank] + reserve > WIN_DEPTH)
+        if (can_take && occupancy[bank] + need[1][bank] + reserve > depth)
           column_behind = 1'b0;
       end
       if (row_alone != exp_rq_ready[0] || column_behind != exp_rq_ready[1])
@@ -593,6 +677,8 @@
     end
 
     // Count why reads are held back
+    if (!record)
+      return;
     for (int side = 0; side < 2; side++) begin
       if (base[side] && blocked[side])
         count_blocked++;
@@ -922,7 +1008,7 @@
     end
 
     for (int side = 0; side < 2; side++) begin
-      int latency = side == ROW_SIDE ? ROW_LATENCY : column_latency;
+      int latency = side == ROW_SIDE ? row_latency : column_latency;
 
       if (accept_writeback[side])
         void'(decoder_queue[side].pop_front());
@@ -997,6 +1083,9 @@
         drive_rq_valid[side] = 1'b0;
         drive_wb_valid[side] = 1'b0;
       end
+      if (side == COLUMN_SIDE && column_hold_reads >= 0 && reads_made[side] >= column_hold_reads
+          && (column_release < 0 || cycle + 1 < column_release))
+        drive_rq_valid[side] = 1'b0;
     end
   endfunction
 
@@ -1041,6 +1130,14 @@
     if (!main_reset && swap_possible() && cycle > latest_swap() + 1)
       bench_error($sformatf("no swap of set %0d by cycle %0d (Data-set sequence: Swap and Fill)", ready_sets[0].id, latest_swap()));
 
+    // Take a held-back early-stall change once only its readys match the ports
+    if (judging && !main_reset && early_alt_valid)
+      if ((row_rq_ready !== exp_rq_ready[0] || col_rq_ready !== exp_rq_ready[1])
+          && row_rq_ready === early_alt_ready[0] && col_rq_ready === early_alt_ready[1]) begin
+        exp_rq_ready = early_alt_ready;
+        take_early(cycle - 1);
+      end
+
     if (judging)
       compare_outputs();
 
@@ -1094,6 +1191,9 @@
           last_read_ahead[side] = 1'b1;
       end
 
+    if (accept_read[0] || accept_read[1])
+      last_read_cycle = cycle;
+
     // Writes take effect before the reads of the same cycle
     issue_writebacks(issue);
     accept_reads(accept_read, issue);
@@ -1212,7 +1312,15 @@
         held_iterations = iterations;
         held_tracks = 4 << code;
         held_early = cur_det_data[6];
+        if (trace_on)
+          $display("trace-config %0d %016h", longint'(chan_edge_time * 1000.0), cur_det_data);
+
+        // Expect the change unless a main-side flush takes the word with it
+        if (!(main_flush_open && edges_since_main_fall <= 3))
+          expect_early(held_early, int'($floor((chan_edge_time + CHAN_HIGH + CHAN_LOW) / clk_period)) + 1, !fill_may_hold(),
+                       filling != null && !discarding ? filling.id : next_set_id);
       end
+      last_config_cycle = edge_cycle;
       $display("chan cycle %0d: configuration word %016h accepted, held %0d iterations and %0d tracks", chan_cycle, cur_det_data,
                held_iterations, held_tracks);
       return;
@@ -1303,6 +1411,7 @@
   function automatic void chan_cycle_step(realtime edge_time);
     bit accepted = cur_det_valid && det_ready;
     int edge_cycle = int'($floor(edge_time / clk_period)) + 1;
+    chan_edge_time = edge_time;
 
     // Count edges after the reset events
     if (edge_time > main_fall_time)
@@ -1324,6 +1433,14 @@
       det_ready_rise_cycle = int'($floor((edge_time - CHAN_LOW - CHAN_HIGH) / clk_period)) + 1;
       words_since_rise = 0;
       chan_reset_seen = 1'b0;
+      if (trace_on)
+        $display("trace-ready %0d", longint'((edge_time - CHAN_LOW - CHAN_HIGH) * 1000.0));
+
+      // det_ready rises at the edge that writes the held word after a flush, unless a later rst_n flushes it again
+      if (insert_expected && edges_since_main_fall > 4) begin
+        expect_early(held_early, det_ready_rise_cycle, 1'b1, next_set_id);
+        insert_expected = 1'b0;
+      end
     end
     if (!det_ready && det_ready_before && !chan_reset_seen && edges_since_main_fall > 4 && words_since_rise + 1 < FIFO_WORDS)
       bench_error($sformatf("det_ready fell in chan cycle %0d with at most %0d words in the FIFO and no reset since it rose (Detector stream: det_ready)",
@@ -1367,6 +1484,9 @@
       held_iterations = 4;
       held_tracks = 16;
       held_early = 1'b0;
+      insert_expected = 1'b1;
+      if (trace_on && edges_since_chan_release > 0)
+        $display("trace-chan-reset %0d", longint'(edge_time * 1000.0));
       edges_since_chan_release = 0;
       if (op_index < stream_plan.size() && stream_plan[op_index].kind == OP_SET && (op_beat > 0 || op_inserted))
         next_op();
@@ -1376,6 +1496,8 @@
 
   // Bookkeeping of rst_n edges, which the drive loop applies just after a clk edge
   function automatic void note_rst_fall(string how);
+    if (trace_on)
+      $display("trace-rst-fall %0d", longint'($realtime * 1000.0));
     main_fall_time = $realtime;
     main_rise_time = -1;
     main_flush_open = 1'b1;
@@ -1651,6 +1773,88 @@
     $display("FIGURE set_cycles %0d", largest);
   endtask
 
+  // Four sets with early stall set, at the next format's column latency
+  task automatic run_early_stall();
+    int largest = 0;
+    column_latency = 24;
+    add_config(config_word(4, 2, 1'b1));
+    repeat (4) add_set();
+    finish_run('{0, 1, 2, 3});
+    for (int index = 1; index < set_cycles.size(); index++)
+      if (set_cycles[index] > largest)
+        largest = set_cycles[index];
+    $display("FIGURE set_cycles %0d", largest);
+  endtask
+
+  // Early stall raised while every bank holds WIN_DEPTH entries. In set 0 the column reads blocks 0 to D of
+  // segment 0 (D = WIN_DEPTH) and stops. The row, writing back two cycles after its data, takes D entries in every
+  // bank with rows 0 to 8D - 1 and waits at row 8D, whose word the column holds. The column's next read needs no
+  // entry, so it must go on under the lowered depth, write back its codeword and free the row. Set 1 runs with
+  // the bit set, and the column stops after blocks 0 to D - 1. The row then waits at row 8D - 8 with D - 1 entries
+  // in every bank, and clearing the bit must raise row_rq_ready in the cycle that the stream gives.
+  localparam int STOP_CYCLES = 3000;
+
+  // Wait until the row waits after the given reads, then send the next configuration word and let the column
+  // request again about 40 cycles later
+  task automatic raise_or_clear(int set_id, int row_reads, int column_reads);
+    int waiting = 0;
+    while (!(active_valid && active.id == set_id && reads_made[0] == row_reads && reads_made[1] == column_reads
+             && waiting >= 20)) begin
+      @(cycle_done);
+      waiting = active_valid && reads_made[0] == row_reads && !row_rq_ready ? waiting + 1 : 0;
+      if (active_valid && active.id == set_id && cycle > swap_cycle + STOP_CYCLES) begin
+        bench_error($sformatf("set %0d: the row did not wait after %0d reads (row %0d, column %0d reads made)", set_id,
+                              row_reads, reads_made[0], reads_made[1]));
+        return;
+      end
+    end
+    $display("cycle %0d: set %0d, row waits after %0d reads and column after %0d, window occupancy %p", cycle, set_id,
+             reads_made[0], reads_made[1], occupancy);
+    gates_opened++;
+    while (last_config_cycle < cycle - 20)
+      @(cycle_done);
+    column_release = last_config_cycle + 40;
+    $display("cycle %0d: configuration word accepted in cycle %0d, the column requests again from cycle %0d", cycle,
+             last_config_cycle, column_release);
+  endtask
+
+  // Both sweeps must go on to the end of the set
+  task automatic decode_to_end(int set_id);
+    while (!(active.id == set_id && decode_ended)) begin
+      @(cycle_done);
+      if (cycle > last_read_cycle + STOP_CYCLES / 2 && cycle > column_release) begin
+        bench_error($sformatf("decode stopped: no read accepted since cycle %0d, row %0d of %0d reads, column %0d of %0d (Window rule)",
+                              last_read_cycle, reads_made[0], POSITIONS * active.iterations, reads_made[1],
+                              POSITIONS * active.iterations));
+        return;
+      end
+    end
+    $display("cycle %0d: set %0d decoded after the column went on", cycle, set_id);
+  endtask
+
+  task automatic run_early_raise();
+    add_config(config_word(2, 2));
+    add_set();
+    add_gate(1);
+    add_config(config_word(2, 2, 1'b1));
+    add_set();
+    add_gate(2);
+    add_config(config_word(2, 2));
+    row_latency = 2;
+
+    // Set 0: raise the bit over full windows
+    column_hold_reads = WIN_DEPTH + 1;
+    raise_or_clear(0, 16 * WIN_DEPTH, WIN_DEPTH + 1);
+    decode_to_end(0);
+
+    // Set 1: clear the bit while the row waits only for the lowered depth
+    column_hold_reads = WIN_DEPTH;
+    column_release = -1;
+    raise_or_clear(1, 16 * (WIN_DEPTH - 1), WIN_DEPTH);
+    decode_to_end(1);
+    finish_run('{0, 1});
+  endtask
+
   task automatic run_collide();
     watch_lone_reads = 1'b1;
     add_config(config_word(2, 2));
@@ -2020,7 +2224,7 @@
     add_config(config_word(0, 2));
     add_config(config_word(1, 3));
     add_set();
-    // Early stall and the reserved bits are ignored in this revision; the last of two words holds
+    // The last of two words holds: set 3 runs with early stall, and the reserved bits are ignored
     add_config(config_word(3, 0));
     add_config(config_word(1, 2, 1'b1, {57{1'b1}}));
     add_set();
@@ -2044,6 +2248,7 @@
       test_name = "workload";
     if (!$value$plusargs("col_latency=%d", column_latency))
       column_latency = 8;
+    row_latency = ROW_LATENCY;
     cycle_limit = test_name inside {"rst_twice_a", "rst_twice_b", "rst_chan_main"} ? 80000 : 40000;
     cycle = 0;
     main_reset = 1'b1;
@@ -2111,6 +2316,11 @@
     vary_last_reads = test_name != "workload";
     handover_pauses = 0;
     handover_setup = SETUP_OFF;
+    insert_expected = 1'b1;
+    column_hold_reads = -1;
+    column_release = -1;
+    last_read_cycle = 0;
+    last_config_cycle = -1;
     failed = 1'b0;
     mismatches = 0;
     next_set_id = 0;
@@ -2173,6 +2383,8 @@
       "rst_twice_a": run_rst_twice(-12, -5);
       "rst_twice_b": run_rst_twice(-4, 1);
       "rst_chan_main": run_rst_chan_main();
+      "early_stall": run_early_stall();
+      "early_raise": run_early_raise();
       default: bench_error({"unknown test ", test_name});
     endcase
     if (failed) begin
