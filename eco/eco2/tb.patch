diff -ru a/tb/mte_tb.sv b/tb/mte_tb.sv
--- a/tb/mte_tb.sv
+++ b/tb/mte_tb.sv
@@ -192,6 +192,18 @@
   int last_result_number = 0;
   longint last_result_latency = 0;
 
+  // Aborts planned to the clock
+  // A clock is numbered by the falling edge after the rising edge that
+  // accepts a beat, so a beat numbered abort_landing was accepted on the edge
+  // where the abort takes effect and belongs to the record before it.
+  longint abort_delay = 0;
+  longint abort_landing = -1;
+  logic starts_barred = 1'b0;
+  logic repeat_landed = 1'b0;
+  longint results_allowed = 0;
+  int unsigned given_allowed = 0;
+  longint beat_cycles [0:ENTRIES-1];
+
   // Case files
   logic [63:0] span_words [0:COLUMNS-1];
   logic [63:0] file_results [0:ENTRIES-1];
@@ -327,6 +339,38 @@
     source_idle = (beats[source_index] == BEAT_END) ? 0 : int'(beats[source_index][207:200]);
   endtask
 
+  // Note the clock of an accepted beat, before the model takes it
+  task automatic note_beat();
+    beat_cycles[source_index] = cycle;
+    if (starts_barred && !model.record_open && !model.dropping()) begin
+      fail($sformatf("beat %0d begins a record after an abort, with RUN = 0", source_index));
+    end
+  endtask
+
+  // Apply a planned abort to the model in the clock where it takes effect
+  task automatic follow_abort();
+    if (cycle == abort_landing) begin
+      model.abort(cycle);
+      run_bit = 1'b0;
+      stopped_known = 1'b1;
+      drop_confirmed = 1'b0;
+      if (!starts_barred) begin
+        starts_barred = 1'b1;
+        results_allowed = results_seen + model.expected.size();
+        given_allowed = model.records_given + model.expected.size();
+      end else begin
+        repeat_landed = 1'b1;
+      end
+    end else if (cycle == abort_landing + 1) begin
+      // The abort edge may lower in_ready, and an abort's drop holds it high from the next edge.
+      drop_confirmed = model.drop_state == model.DROP_ABORT;
+    end
+    if (repeat_landed && res_valid) begin
+      fail($sformatf("result %s after the repeated abort",
+                     result_text({res_error, res_pass, res_above, res_center, res_below})));
+    end
+  endtask
+
   // Result port
   task automatic check_result_port();
     logic [61:0] seen;
@@ -439,8 +483,10 @@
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
@@ -2464,30 +2510,292 @@
     check_counters(0, 1);
   endtask
 
-  initial begin
-    int watchdog_us;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+  // Abort whose last request byte the node takes at a given ring edge
+  task automatic send_abort(input longint last_edge);
+    operation_command = REGISTER_WRITE;
+    operation_address = CTRL;
+    operation_data = 64'h2;
+    operation_check = 1'b1;
+    operation_expected = OK;
+    operation_edge = last_edge;
+    run_operation(DO_ACCESS);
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
     end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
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
     end
-    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
-    ring.random_state = 32'h1234_5678 ^ 32'(seed);
-    case (test_name)
-      "random", "reset_ring", "wrap": watchdog_us = 1500;
-      "reset_main", "saturation": watchdog_us = 3000;
-      "framing": watchdog_us = 5000;
-      default: watchdog_us = 7000;
-    endcase
-    $display("mte_tb: test %s seed %0d", test_name, seed);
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
+      send_abort(target);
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
+  // Abort landing offset clocks after a boundary's last beat, then again while the next record would stream
+  task automatic boundary_trial(input string boundary, input int offset);
+    // Beats that stream before the boundary's last beat with the source released
+    localparam int LEAD = 12;
+    longint target;
+    longint landing;
+    logic [63:0] value;
+    int last;
+    int waited;
+    longint results_before;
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
+    // Abort on the planned clock with the source streaming back to back
+    plan_abort(target, landing);
+    abort_landing = landing;
+    fork
+      send_abort(target);
+      release_at(landing - offset - LEAD, beat_total);
+    join
+    if (source_index <= last + offset || beat_cycles[last + offset] != landing) begin
+      fail($sformatf("beat %0d not accepted in clock %0d, where the abort lands", last + offset, landing));
+    end
+    waited = 0;
+    while (model.expected.size() > 0 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check_status(-1);
+    $display("mte_tb: %s boundary, abort %0d clocks after the last beat: %0d records begun before it, ABORT_CUT %b",
+             boundary, offset, results_allowed - results_before, model.abort_cut);
+
+    // Repeat the abort while the next record would stream
+    clear_sticky(4'b0010);
+    plan_abort(target, landing);
+    abort_landing = landing;
+    send_abort(target);
+    wait_stopped(40, 4000);
+    wait_clocks(60);
+    if (results_seen != results_allowed) begin
+      fail($sformatf("%0d results in all after the aborts, where the records begun before the first allow %0d",
+                     results_seen, results_allowed));
+    end
+    read_register(RECORDS, value);
+    if (value[31:0] != given_allowed) begin
+      fail($sformatf("RECORDS gives %0d records after the aborts, where the records begun before the first allow %0d",
+                     value[31:0], given_allowed));
+    end
+    read_register(STATUS, value);
+    if (value[9]) begin
+      fail("ABORT_CUT set again by the repeated abort");
+    end
+    wait_idle();
+
+    // Restart, with ALIGNED where the source waits at a record boundary
+    starts_barred = 1'b0;
+    repeat_landed = 1'b0;
+    abort_landing = -1;
+    start_engine(beats[source_index - 1][193]);
+    wait_results(40 * beat_total + 4000);
+    check_records();
+  endtask
+
+  // Aborts swept across record boundaries of every kind
+  task automatic test_abort_boundary();
+    localparam int SWEEP = 4;
+    string boundaries [5] = '{"kept", "column", "abort", "cut", "reset"};
+    string names [5] = '{"a kept last beat", "a cut column's dropped last beat", "an abort's drop",
+                         "a record cut's drop", "the drop after a main reset"};
+    string only;
+    if (!$value$plusargs("boundary=%s", only)) begin
+      only = "";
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
+        $display("mte_tb: aborts from %0d clocks before to %0d after the end of %s", SWEEP, SWEEP, names[index]);
+        for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
+          boundary_trial(boundaries[index], offset);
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
+      "random", "reset_ring", "wrap": return 1500;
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
@@ -2501,8 +2809,45 @@
       "backpressure": test_backpressure();
       "stall": test_stall();
       "wrap": test_wrap();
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
     $display("mte_tb: %0d results checked, %0d ring bytes forwarded", results_seen, ring.forwarded);
     finish_run();
