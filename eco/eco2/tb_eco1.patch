diff -ru a/tb/mte_tb.sv b/tb/mte_tb.sv
--- a/tb/mte_tb.sv
+++ b/tb/mte_tb.sv
@@ -206,6 +206,22 @@
   int window_results = 0;
   int window_free_results = 0;
 
+  // Aborts and stops planned to the clock
+  // A clock is numbered by the falling edge after the rising edge that
+  // accepts a beat, so a beat numbered abort_landing was accepted on the edge
+  // where the write takes effect and belongs to the record before it.
+  localparam logic [63:0] CTRL_STOP = 64'h0;
+  localparam logic [63:0] CTRL_ABORT = 64'h2;
+  longint abort_delay = 0;
+  longint abort_landing = -1;
+  logic landing_stops = 1'b0;
+  logic starts_barred = 1'b0;
+  logic repeat_landed = 1'b0;
+  string repeat_name = "repeated abort";
+  longint results_allowed = 0;
+  int unsigned given_allowed = 0;
+  longint beat_cycles [0:ENTRIES-1];
+
   // Case files
   logic [63:0] span_words [0:COLUMNS-1];
   logic [63:0] file_results [0:ENTRIES-1];
@@ -345,6 +361,66 @@
     source_idle = (beats[source_index] == BEAT_END) ? 0 : int'(beats[source_index][207:200]);
   endtask
 
+  // Note the clock of an accepted beat, before the model takes it
+  task automatic note_beat();
+    beat_cycles[source_index] = cycle;
+    if (starts_barred && !model.record_open && !model.dropping()) begin
+      if (landing_stops) begin
+        fail($sformatf("beat %0d begins a record after a stop, with RUN = 0", source_index));
+      end else begin
+        fail($sformatf("beat %0d begins a record after an abort, with RUN = 0", source_index));
+      end
+    end
+  endtask
+
+  // Apply a planned abort or stop to the model in the clock where it takes effect
+  task automatic follow_abort();
+    if (cycle == abort_landing) begin
+      if (!landing_stops) begin
+        model.abort(cycle);
+      end
+      run_bit = 1'b0;
+      stopped_known = 1'b1;
+
+      // Keep the drop check where the drop goes on
+      // An abort's or a record cut's drop holds in_ready high after a stop as
+      // well, and the drop after a main reset waits for the next start.
+      if (!landing_stops || model.drop_state == model.DROP_RESET) begin
+        drop_confirmed = 1'b0;
+      end
+
+      // Count the results of the records begun before the first write
+      // A stop completes the record in progress, so it counts as well.
+      if (!starts_barred) begin
+        starts_barred = 1'b1;
+        results_allowed = results_seen + model.expected.size();
+        given_allowed = model.records_given + model.expected.size();
+        if (landing_stops && model.record_open) begin
+          results_allowed++;
+          given_allowed++;
+        end
+      end else begin
+        repeat_landed = 1'b1;
+      end
+    end else if (cycle == abort_landing + 1 && !landing_stops) begin
+      // The abort edge may lower in_ready, and an abort's drop holds it high from the next edge.
+      drop_confirmed = model.drop_state == model.DROP_ABORT;
+    end
+
+    // Check the results left to the repeat
+    // Results of records begun before the first abort may still leave after
+    // a repeat sent at once, but none beyond them.
+    if (repeat_landed && res_valid && results_seen >= results_allowed) begin
+      fail($sformatf("result %s after the %s", result_text({res_error, res_pass, res_above, res_center, res_below}),
+                     repeat_name));
+    end
+
+    // Check that a stop holds the drop after a main reset
+    if (landing_stops && starts_barred && cycle > abort_landing && model.drop_state == model.DROP_RESET && in_ready) begin
+      fail("in_ready high in the drop after a main reset with the engine stopped");
+    end
+  endtask
+
   // ALLOW is 0 for the next result
   function automatic logic allow_known_zero();
     return model.allow == '0 && (!allow_pending || allow_next == '0);
@@ -493,8 +569,10 @@
   always @(negedge clk) begin
     cycle = cycle + 1;
     if (offer_taken) begin
+      note_beat();
       take_beat();
     end
+    follow_abort();
     sequence_reset();
     check_result_port();
     check_ready();
@@ -2985,34 +3063,406 @@
     check_counters(0, 1);
   endtask
 
-  initial begin
-    int watchdog_us;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+  // CTRL write whose last request byte the node takes at a given ring edge
+  task automatic send_control(input longint last_edge, input logic [63:0] data);
+    operation_command = REGISTER_WRITE;
+    operation_address = CTRL;
+    operation_data = data;
+    operation_check = 1'b1;
+    operation_expected = OK;
+    operation_edge = last_edge;
+    run_operation(DO_ACCESS);
+  endtask
+
+  // Abort timed as send_control, whose response a ring reset cuts
+  // The ring reset falls after the planned landing, so the main domain has
+  // done the abort although the ring master cannot tell. It falls once the
+  // node has sent cut_bytes bytes of the response, before the next byte.
+  task automatic send_abort_cut(input longint last_edge, input int cut_bytes, output int bytes_sent);
+    logic [87:0] request;
+    int waited;
+    request = ring.frame(1'b0, REGISTER_WRITE, node_id, CTRL, CTRL_ABORT);
+    @(negedge ring_clk);
+    while (ring.edges < last_edge - 12) begin
+      @(negedge ring_clk);
     end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
+    if (ring.edges != last_edge - 12) begin
+      fail("abort to be cut planned too late");
     end
-    if (!$value$plusargs("last_seed=%d", last_seed) || last_seed < seed) begin
-      last_seed = seed;
+    ring.responses_due++;
+    send_bytes({request, 40'h0}, 16'h0001, 11, 1'b0);
+    if (ring.last_byte_edge != last_edge) begin
+      fail($sformatf("abort to be cut ended at ring edge %0d, planned %0d", ring.last_byte_edge, last_edge));
     end
-    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
-    ring.random_state = 32'h1234_5678 ^ 32'(seed);
-    case (test_name)
-      "reset_ring", "wrap": watchdog_us = 1500;
-      "random": watchdog_us = 1500 * (last_seed - seed + 1);
-      "reset_main", "saturation": watchdog_us = 3000;
-      "framing": watchdog_us = 5000;
-      default: watchdog_us = 7000;
-    endcase
-    $display("mte_tb: test %s seed %0d", test_name, seed);
+
+    // Wait for the landing, then for the response's first bytes
+    // The ring master counts a byte at the falling ring edge after it is
+    // sent, and the reset falls 5 ns later, before the node sends the next.
+    while (cycle <= abort_landing) begin
+      @(posedge clk);
+    end
+    @(negedge ring_clk);
+    #5;
+    waited = 0;
+    while (ring.response_count < cut_bytes && ring.responses.size() == 0 && waited < 100) begin
+      @(negedge ring_clk);
+      #5;
+      waited++;
+    end
+    bytes_sent = ring.response_count;
+    if (bytes_sent != cut_bytes) begin
+      fail($sformatf("the abort's response stood at byte %0d, not %0d, when the ring reset fell", bytes_sent, cut_bytes));
+    end
+
+    // Cut the response and end the ring reset
+    ring_rst_n = 1'b0;
+    #1;
+    if (ring_out_valid) begin
+      fail("ring_out_valid high after ring_rst_n fell");
+    end
+    ring.abandon();
+    repeat (3) @(negedge ring_clk);
+    #5;
+    ring_rst_n = 1'b1;
+  endtask
+
+  // Pick the ring edge for an abort and the clock where it lands
+  // The edge comes a quarter clock after a rising clk edge, away from the
+  // edges that sample the request, so every abort crosses in the same time.
+  task automatic plan_abort(output longint target, output longint landing);
+    localparam real QUARTER = 0.25;
+    realtime reference;
+    longint base;
+    realtime edge_time;
+    real clocks;
+    real error;
+    real best_error;
+    @(posedge clk);
+    reference = $realtime;
+    base = cycle;
+    target = 0;
+    landing = 0;
+    best_error = 1.0e9;
+    for (longint candidate = ring.edges + 16; candidate < ring.edges + 32; candidate++) begin
+      edge_time = ring.last_edge_time + real'(candidate - ring.edges) * RING_PERIOD;
+      clocks = (edge_time - reference) / period_ns;
+      error = clocks - $floor(clocks) - QUARTER;
+      if (error < 0.0) begin
+        error = -error;
+      end
+      if (error < best_error) begin
+        best_error = error;
+        target = candidate;
+        landing = base + 1 + longint'($floor(clocks)) + abort_delay;
+      end
+    end
+  endtask
+
+  // Point the source at the table's start without offering a beat
+  task automatic hold_table();
+    @(posedge clk);
+    source_index = 0;
+    source_limit = 0;
+    source_idle = 0;
+    source_pause = 1'b0;
+    source_running = 1'b1;
+  endtask
+
+  // Release the source so that its next beat is accepted in a given clock
+  task automatic release_at(input longint first_cycle, input int limit);
+    while (cycle < first_cycle - 2) begin
+      @(posedge clk);
+    end
+    if (cycle != first_cycle - 2) begin
+      fail($sformatf("source released at clock %0d, planned for %0d", cycle + 2, first_cycle));
+    end
+    source_limit = limit;
+  endtask
+
+  // Wait until in_ready has stayed low for some clocks
+  task automatic wait_stopped(input int clocks, input int timeout);
+    int low;
+    int waited;
+    low = 0;
+    waited = 0;
+    while (low < clocks && waited < timeout) begin
+      @(negedge clk);
+      low = in_ready ? 0 : low + 1;
+      waited++;
+    end
+    if (low < clocks) begin
+      fail($sformatf("in_ready still high %0d clocks after the aborts", waited));
+    end
+  endtask
+
+  // Measure when an abort lands, from where it cuts a record of one-beat columns
+  // Every span hits the above region on every segment, so the cut record's
+  // above total, 17 a column less one, tells its last beat. The model cannot
+  // know that cut beforehand, so the result port is not judged until the main
+  // reset that follows.
+  task automatic calibrate_abort();
+    localparam int RECORD_COLUMNS = 160;
+    longint target;
+    longint landing;
+    logic [63:0] value;
+    logic seen;
+    logic error;
+    logic [19:0] above;
+    int columns;
+    begin_table();
+    add_shaped_record(0, RECORD_COLUMNS - 1, 1, 1);
+    end_table();
+    hold_table();
+    port_checks = 1'b0;
+    abort_delay = 0;
+    seen = 1'b0;
+    error = 1'b0;
+    above = '0;
+    plan_abort(target, landing);
     fork
+      send_control(target, CTRL_ABORT);
+      release_at(landing - 20, beat_total);
       begin
-        #(real'(watchdog_us) * 1000.0);
-        fail("watchdog expired");
-        finish_run();
+        for (int waited = 0; waited < 4000 && !seen; waited++) begin
+          @(negedge clk);
+          seen = res_valid;
+          error = res_error;
+          above = res_above;
+        end
       end
-    join_none
+    join
+
+    // Find the last beat of the cut record
+    columns = (int'(above) + 1) / 17;
+    if (!seen || !error || (int'(above) + 1) % 17 != 0 || columns < 1 || columns >= RECORD_COLUMNS) begin
+      fail($sformatf("the measuring abort gave result %b, error %b, above total %0d", seen, error, above));
+      columns = 1;
+    end
+    abort_delay = beat_cycles[columns - 1] - landing;
+    $display("mte_tb: an abort cut the record after column %0d, %0d clocks after its last ring byte", columns - 1,
+             abort_delay);
+    wait_source(4000);
+
+    // Main reset, which clears what the model took of the cut record
+    @(posedge clk);
+    reset_not_before = $realtime;
+    reset_request = 10;
+    wait_reset_over();
+    read_after_reset(STATUS, value);
+    clear_counters();
+  endtask
+
+  // Abort or stop landing offset clocks after a boundary's last beat
+  // A plain abort is repeated as a second write once the results of the
+  // records begun before it are in. An abort whose response a ring reset cuts
+  // is repeated as soon as the ring reset ends. A stop is not repeated.
+  task automatic boundary_trial(input string boundary, input int offset, input string mode);
+    // Beats that stream before the boundary's last beat with the source released
+    localparam int LEAD = 12;
+    longint target;
+    longint landing;
+    logic [63:0] value;
+    int last;
+    int waited;
+    int cut_bytes;
+    int bytes_sent;
+    longint results_before;
+    string written;
+    string cut_text;
+
+    // Boundary record, a long record behind it, and records for the restart
+    begin_table();
+    case (boundary)
+      "column": add_shaped_record(16, 1, 16, 22);
+      "abort": add_shaped_record(16, 2, 16, 16);
+      "cut": add_cut_record(2, 8);
+      default: add_shaped_record(16, 1, 16, 8);
+    endcase
+    add_shaped_record(16, 40, 16, 16);
+    add_random_records(3, 6, 0);
+    end_table();
+    last = record_first[1] - 1;
+    hold_table();
+
+    // Abort inside the record and restart, or reset and start without ALIGNED
+    if (boundary == "abort" || boundary == "reset") begin
+      set_limit(20);
+      wait_source(400);
+      if (boundary == "abort") begin
+        abort_engine(1'b0);
+      end else begin
+        @(posedge clk);
+        reset_not_before = $realtime;
+        reset_request = 10;
+        wait_reset_over();
+        read_after_reset(STATUS, value);
+      end
+      start_engine(1'b0);
+    end
+
+    // Pause the source shortly before the boundary
+    set_limit(last - LEAD);
+    wait_source(4000);
+    clear_sticky(4'hF);
+    results_before = results_seen;
+
+    // Write on the planned clock with the source streaming back to back
+    // The ring reset cuts the response before its first byte or after 4 or 8.
+    cut_bytes = 4 * ((offset + 8) % 3);
+    bytes_sent = 0;
+    landing_stops = mode == "stop";
+    written = landing_stops ? "stop" : "abort";
+    repeat_name = (mode == "ring") ? "abort repeated after a ring reset" : "repeated abort";
+    if (mode == "ring") begin
+      $display("mte_tb: %s boundary, abort %0d clocks after the last beat, its answer cut by a ring reset", boundary,
+               offset);
+    end else begin
+      $display("mte_tb: %s boundary, %s %0d clocks after the last beat", boundary, written, offset);
+    end
+    plan_abort(target, landing);
+    abort_landing = landing;
+    fork
+      case (mode)
+        "stop": send_control(target, CTRL_STOP);
+        "ring": send_abort_cut(target, cut_bytes, bytes_sent);
+        default: send_control(target, CTRL_ABORT);
+      endcase
+      release_at(landing - offset - LEAD, beat_total);
+    join
+    if (source_index <= last + offset || beat_cycles[last + offset] != landing) begin
+      fail($sformatf("beat %0d not accepted in clock %0d, where the %s lands", last + offset, landing, written));
+    end
+
+    // Repeat the abort at once after the ring reset, while the next record would stream
+    if (mode == "ring") begin
+      plan_abort(target, landing);
+      abort_landing = landing;
+      send_control(target, CTRL_ABORT);
+    end
+
+    // Wait for the results of the records begun before the first write
+    waited = 0;
+    while ((model.expected.size() > 0 || (landing_stops && model.record_open)) && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check_status(-1);
+
+    // Report what the write found
+    cut_text = "";
+    if (mode == "ring") begin
+      cut_text = $sformatf(", its answer cut after %0d bytes", bytes_sent);
+    end
+    if (landing_stops) begin
+      $display("mte_tb: %0d records begun before the stop", results_allowed - results_before);
+    end else begin
+      $display("mte_tb: %0d records begun before the abort%s, ABORT_CUT %b", results_allowed - results_before, cut_text,
+               model.abort_cut);
+    end
+
+    // Repeat a plain abort while the next record would stream
+    if (mode == "plain") begin
+      clear_sticky(4'b0010);
+      plan_abort(target, landing);
+      abort_landing = landing;
+      send_control(target, CTRL_ABORT);
+    end
+
+    // Nothing may begin after the first write
+    wait_stopped(40, 4000);
+    wait_clocks(60);
+    if (results_seen != results_allowed) begin
+      fail($sformatf("%0d results in all after the %s, where the records begun before it allow %0d",
+                     results_seen, written, results_allowed));
+    end
+    read_register(RECORDS, value);
+    if (value[31:0] != given_allowed) begin
+      fail($sformatf("RECORDS gives %0d records after the %s, where the records begun before it allow %0d",
+                     value[31:0], written, given_allowed));
+    end
+    if (mode == "plain") begin
+      read_register(STATUS, value);
+      if (value[9]) begin
+        fail("ABORT_CUT set again by the repeated abort");
+      end
+    end
+    wait_idle();
+
+    // Restart, with ALIGNED where the source waits at a record boundary
+    starts_barred = 1'b0;
+    repeat_landed = 1'b0;
+    landing_stops = 1'b0;
+    abort_landing = -1;
+    start_engine(beats[source_index - 1][193]);
+    wait_results(40 * beat_total + 4000);
+    check_records();
+  endtask
+
+  // Aborts and stops swept across record boundaries of every kind
+  // Each clock takes a stop, an abort repeated after a ring reset that cut
+  // its response, and an abort repeated by a plain second write.
+  task automatic test_abort_boundary();
+    localparam int SWEEP = 4;
+    string boundaries [5] = '{"kept", "column", "abort", "cut", "reset"};
+    string names [5] = '{"a kept last beat", "a cut column's dropped last beat", "an abort's drop",
+                         "a record cut's drop", "the drop after a main reset"};
+    string modes [3] = '{"stop", "ring", "plain"};
+    string only;
+    string only_mode;
+    if (!$value$plusargs("boundary=%s", only)) begin
+      only = "";
+    end
+    if (!$value$plusargs("mode=%s", only_mode)) begin
+      only_mode = "";
+    end
+    bring_up();
+
+    // Spans that hit the above region on every segment
+    make_spans(COLUMNS);
+    for (int column = 0; column < COLUMNS; column++) begin
+      span_words[column][11:0] = 12'd0;
+      span_words[column][48] = 1'b1;
+    end
+    load_spans(0, COLUMNS - 1);
+    clear_counters();
+    start_engine(1'b1);
+    calibrate_abort();
+    start_engine(1'b1);
+
+    // Sweep each boundary
+    foreach (boundaries[index]) begin
+      if (only == "" || only == boundaries[index]) begin
+        $display("mte_tb: aborts and stops from %0d clocks before to %0d after the end of %s", SWEEP, SWEEP,
+                 names[index]);
+        for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
+          foreach (modes[mode]) begin
+            if (only_mode == "" || only_mode == modes[mode]) begin
+              boundary_trial(boundaries[index], offset, modes[mode]);
+            end
+          end
+        end
+      end
+    end
+    stop_engine();
+    wait_idle();
+    check_counters(0, 63);
+    check_counters(COLUMNS - 24, COLUMNS - 1);
+    check_records();
+  endtask
+
+  // Simulated time that a test may take
+  function automatic int watchdog_of(input string name);
+    case (name)
+      "reset_ring", "wrap": return 1500;
+      "random": return 1500 * (last_seed - seed + 1);
+      "reset_main", "saturation": return 3000;
+      "framing": return 5000;
+      default: return 7000;
+    endcase
+  endfunction
+
+  // Run the test that test_name names
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "random": test_random();
@@ -3027,8 +3477,48 @@
       "stall": test_stall();
       "wrap": test_wrap();
       "allow": test_allow();
+      "abort_boundary": test_abort_boundary();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+  endtask
+
+  initial begin
+    int watchdog_us;
+    string then_name;
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    if (!$value$plusargs("last_seed=%d", last_seed) || last_seed < seed) begin
+      last_seed = seed;
+    end
+
+    // A second test may follow in the same run, from its own power-on reset
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
+    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
+    ring.random_state = 32'h1234_5678 ^ 32'(seed);
+    watchdog_us = watchdog_of(test_name);
+    if (then_name != "") begin
+      watchdog_us += watchdog_of(then_name);
+    end
+    $display("mte_tb: test %s seed %0d", test_name, seed);
+    fork
+      begin
+        #(real'(watchdog_us) * 1000.0);
+        fail("watchdog expired");
+        finish_run();
+      end
+    join_none
+    run_test();
+    if (then_name != "") begin
+      test_name = then_name;
+      $display("mte_tb: then test %s", test_name);
+      run_test();
+    end
     wait_clocks(20);
     $display("mte_tb: %0d results checked, %0d against release 1.4's rule with ALLOW at 0, %0d ring bytes forwarded",
              results_seen, zero_rule_results, ring.forwarded);
