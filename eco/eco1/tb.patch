diff --git a/tb/mte_tb.sv b/tb/mte_tb.sv
index 5ea22d7..0f70979 100644
--- a/tb/mte_tb.sv
+++ b/tb/mte_tb.sv
@@ -5,7 +5,7 @@ module mte_tb;
 
   localparam logic [3:0] NODE = 4'd9;
   localparam logic [3:0] OTHER_NODE = 4'd4;
-  localparam logic [63:0] ID_VALUE = 64'h4D54_4500_0001_0018;
+  localparam logic [63:0] ID_VALUE = 64'h4D54_4500_0002_0018;
   localparam int ENTRIES = 16384;
   localparam int COLUMNS = 1024;
   localparam int LATENCY_LIMIT = 34;
@@ -35,6 +35,8 @@ module mte_tb;
   localparam logic [15:0] STATUS = 16'h0001;
   localparam logic [15:0] RECORDS = 16'h0002;
   localparam logic [15:0] ID = 16'h0003;
+  localparam logic [15:0] ALLOW = 16'h0004;
+  localparam logic [19:0] FIELD_MAX = '1;
 
   // Node number of the ring master and of the design's strap
   // Both change only while the ring domain is in reset, because the strap is static.
@@ -137,6 +139,7 @@ module mte_tb;
   // Run state
   string test_name = "";
   int seed = 1;
+  int last_seed = 1;
   int errors = 0;
   int unsigned random_state = 32'h9E37_79B9;
   longint cycle = 0;
@@ -191,6 +194,17 @@ module mte_tb;
   longint worst_latency = 0;
   int last_result_number = 0;
   longint last_result_latency = 0;
+  int zero_rule_results = 0;
+  int passed_with_hits = 0;
+  int failed_with_hits = 0;
+
+  // ALLOW write in flight and the results given meanwhile
+  logic allow_pending = 1'b0;
+  logic [59:0] allow_next = '0;
+  realtime pending_times [$];
+  logic [61:0] pending_results [$];
+  int window_results = 0;
+  int window_free_results = 0;
 
   // Case files
   logic [63:0] span_words [0:COLUMNS-1];
@@ -243,6 +257,10 @@ module mte_tb;
     return $sformatf("%05h %05h %05h", word[59:40], word[39:20], word[19:0]);
   endfunction
 
+  function automatic string allow_text(input logic [59:0] word);
+    return $sformatf("above %05h center %05h below %05h", word[19:0], word[39:20], word[59:40]);
+  endfunction
+
   function automatic string result_text(input logic [61:0] word);
     return $sformatf("error %b pass %b totals %s", word[61], word[60], hex60(word[59:0]));
   endfunction
@@ -327,10 +345,17 @@ module mte_tb;
     source_idle = (beats[source_index] == BEAT_END) ? 0 : int'(beats[source_index][207:200]);
   endtask
 
+  // ALLOW is 0 for the next result
+  function automatic logic allow_known_zero();
+    return model.allow == '0 && (!allow_pending || allow_next == '0);
+  endfunction
+
   // Result port
   task automatic check_result_port();
     logic [61:0] seen;
     logic [61:0] expected;
+    logic [61:0] file_word;
+    logic [59:0] allowance;
     int number;
     longint last_cycle;
     logic isolated;
@@ -352,11 +377,36 @@ module mte_tb;
       return;
     end
     results_seen++;
+    if (res_pass && seen[59:0] != '0) begin
+      passed_with_hits++;
+    end
+    if (!res_pass && !res_error && seen[59:0] != '0) begin
+      failed_with_hits++;
+    end
+
+    // Release 1.4's rule holds while ALLOW is 0
+    if (allow_known_zero()) begin
+      zero_rule_results++;
+      if (res_pass != (!res_error && res_above == '0 && res_center == '0 && res_below == '0)) begin
+        fail($sformatf("result %s with ALLOW at 0", result_text(seen)));
+      end
+    end
+
     if (model.expected.size() == 0) begin
       fail($sformatf("unexpected result %s", result_text(seen)));
       return;
     end
-    model.take_result(cycle, expected, number, last_cycle, isolated);
+
+    // Judge with the old ALLOW, or the new one where a write leaves it free and only the new fits
+    allowance = model.allow;
+    if (allow_pending) begin
+      if (model.judge(model.expected[0].error, model.expected[0].totals, model.allow) != res_pass) begin
+        allowance = allow_next;
+      end
+      pending_times.push_back($realtime - period_ns / 2.0);
+      pending_results.push_back(seen);
+    end
+    model.take_result(cycle, allowance, expected, number, last_cycle, isolated);
     last_result_number = number;
     last_result_latency = cycle - last_cycle;
 
@@ -365,13 +415,17 @@ module mte_tb;
       if (file_result_index >= file_result_total) begin
         fail($sformatf("result %0d beyond the %0d of the case file", file_result_index, file_result_total));
       end else begin
-        if (seen != file_results[file_result_index][61:0]) begin
-          fail($sformatf("result %0d is %s, case file %s", file_result_index, result_text(seen),
-                         result_text(file_results[file_result_index][61:0])));
+        // Judge the file's totals again when ALLOW is not 0
+        file_word = file_results[file_result_index][61:0];
+        if (allowance != '0) begin
+          file_word[60] = model.judge(file_word[61], file_word[59:0], allowance);
         end
-        if (expected != file_results[file_result_index][61:0]) begin
+        if (seen != file_word) begin
+          fail($sformatf("result %0d is %s, case file %s", file_result_index, result_text(seen), result_text(file_word)));
+        end
+        if (expected != file_word) begin
           fail($sformatf("bench model gives %s for result %0d, case file %s", result_text(expected), file_result_index,
-                         result_text(file_results[file_result_index][61:0])));
+                         result_text(file_word)));
         end
       end
       file_result_index++;
@@ -701,10 +755,10 @@ module mte_tb;
 
   // Access whose last byte the node takes at a given ring edge
   task automatic access_at(input longint last_edge, input logic [2:0] command, input logic [15:0] address,
-                           output logic [2:0] status, output logic [63:0] read_data);
+                           input logic [63:0] data, output logic [2:0] status, output logic [63:0] read_data);
     operation_command = command;
     operation_address = address;
-    operation_data = '0;
+    operation_data = data;
     operation_check = 1'b0;
     operation_edge = last_edge;
     run_operation(DO_ACCESS);
@@ -936,7 +990,7 @@ module mte_tb;
 
     // Release the source so that its last beat comes the offset before the request's last byte
     fork
-      access_at(target, command, address, status, value);
+      access_at(target, command, address, '0, status, value);
       begin
         #(release_time - $realtime - period_ns / 2.0);
         @(posedge clk);
@@ -1050,7 +1104,7 @@ module mte_tb;
 
   // Main reset whose end falls just before the request's last byte
   task automatic reset_with_access(input int low_clocks, input logic [2:0] command, input logic [15:0] address,
-                                   output logic [2:0] status, output logic [63:0] read_data);
+                                   input logic [63:0] data, output logic [2:0] status, output logic [63:0] read_data);
     longint target;
     realtime target_time;
     @(negedge ring_clk);
@@ -1058,7 +1112,7 @@ module mte_tb;
     target_time = ring.last_edge_time + real'(target - ring.edges) * RING_PERIOD;
     reset_not_before = target_time - RING_PERIOD - (real'(low_clocks) + 3.5) * period_ns + 0.5;
     reset_request = low_clocks;
-    access_at(target, command, address, status, read_data);
+    access_at(target, command, address, data, status, read_data);
     $display("mte_tb: access ending %0.1f ns after the main domain left reset answered %0d",
              ring.request_end_time - reset_leave_times[reset_leave_times.size() - 1], status);
   endtask
@@ -1107,6 +1161,8 @@ module mte_tb;
         ring_rst_n = 1'b1;
       end
     join
+    ring.request_end_edge = ring.last_byte_edge;
+    ring.request_end_time = ring.last_byte_time;
     ring.wait_response(1000, answered, response);
     status = NO_ANSWER;
     read_data = '0;
@@ -1402,9 +1458,456 @@ module mte_tb;
     file_active = 1'b0;
   endtask
 
+  // Three fields in the register's order
+  function automatic logic [63:0] allowance_word(input logic [19:0] above, input logic [19:0] center,
+                                                  input logic [19:0] below);
+    return {4'h0, below, center, above};
+  endfunction
+
+  // Record totals in the register's order
+  function automatic logic [63:0] totals_word(input logic [59:0] totals);
+    return allowance_word(totals[59:40], totals[39:20], totals[19:0]);
+  endfunction
+
+  // Open the window of an ALLOW write
+  task automatic allow_begin(input logic [59:0] value);
+    allow_next = value;
+    pending_times.delete();
+    pending_results.delete();
+    allow_pending = 1'b1;
+  endtask
+
+  // Hold each result of the window to the old ALLOW before first_free and to the new one after last_free
+  task automatic allow_settle(input logic [59:0] value, input realtime first_free, input realtime last_free);
+    logic old_fits;
+    logic new_fits;
+    logic switched;
+    logic old_seen;
+    realtime last_old;
+    realtime first_new;
+    logic [61:0] word;
+    switched = 1'b0;
+    old_seen = 1'b0;
+    last_old = first_free;
+    first_new = FOREVER;
+    window_results = pending_results.size();
+    window_free_results = 0;
+    foreach (pending_results[index]) begin
+      word = pending_results[index];
+      old_fits = model.judge(word[61], word[59:0], model.allow) == word[60];
+      new_fits = model.judge(word[61], word[59:0], value) == word[60];
+      if (pending_times[index] >= first_free && pending_times[index] <= last_free) begin
+        window_free_results++;
+      end
+      if (!old_fits && !new_fits) begin
+        fail($sformatf("result %s at %0.1f ns fits neither ALLOW %s nor %s", result_text(word), pending_times[index],
+                       allow_text(model.allow), allow_text(value)));
+      end else if (pending_times[index] < first_free && !old_fits) begin
+        fail($sformatf("result %s at %0.1f ns, before the write's last request byte at %0.1f ns, judged with the new ALLOW",
+                       result_text(word), pending_times[index], first_free));
+      end else if (pending_times[index] > last_free && !new_fits) begin
+        fail($sformatf("result %s at %0.1f ns, after the response's first byte at %0.1f ns, judged with the old ALLOW",
+                       result_text(word), pending_times[index], last_free));
+      end else if (switched && !new_fits) begin
+        fail($sformatf("result %s at %0.1f ns judged with the old ALLOW after one judged with the new", result_text(word),
+                       pending_times[index]));
+      end
+      if (!new_fits && !switched) begin
+        old_seen = 1'b1;
+        last_old = pending_times[index];
+      end
+      if (!old_fits && !switched) begin
+        switched = 1'b1;
+        first_new = pending_times[index];
+      end
+    end
+    if (window_results > 0) begin
+      $display("mte_tb: ALLOW to %s, %0d results around the write, %0d in its free window", allow_text(value),
+               window_results, window_free_results);
+    end
+    if (switched && old_seen) begin
+      $display("mte_tb: switch between the results at %0.1f and %0.1f clocks from the last request byte",
+               (last_old - first_free) / period_ns, (first_new - first_free) / period_ns);
+    end else if (switched) begin
+      $display("mte_tb: first result on the new value at %0.1f clocks from the last request byte",
+               (first_new - first_free) / period_ns);
+    end
+    model.allow = value;
+    allow_pending = 1'b0;
+  endtask
+
+  // Write ALLOW, judging the results around the write
+  task automatic write_allow(input logic [63:0] value);
+    logic [63:0] unused;
+    allow_begin(value[59:0]);
+    expect_access(REGISTER_WRITE, ALLOW, value, OK, unused);
+    allow_settle(value[59:0], ring.request_end_time, ring.response_time - RING_PERIOD / 2.0);
+  endtask
+
+  task automatic check_allow(input logic [63:0] expected);
+    logic [63:0] value;
+    read_register(ALLOW, value);
+    if (value != expected) begin
+      fail($sformatf("ALLOW reads %h, expected %h", value, expected));
+    end
+  endtask
+
+  // Play one record of the table and wait for its result
+  task automatic replay(input int record);
+    @(posedge clk);
+    source_index = record_first[record];
+    source_idle = 0;
+    source_pause = 1'b0;
+    source_limit = (record + 1 < record_total) ? record_first[record + 1] : beat_total;
+    source_running = 1'b1;
+    wait_results(20 * (source_limit - source_index) + 4000);
+  endtask
+
+  // Replay a record under an ALLOW value and hold its pass bit to the one given
+  task automatic replay_judged(input int record, input logic [63:0] value, input logic pass, input string what);
+    write_allow(value);
+    replay(record);
+    $display("mte_tb: %s, ALLOW %s, pass %b", what, allow_text(value[59:0]), held_result[60]);
+    if (held_result[60] != pass) begin
+      fail($sformatf("%s gives pass %b under ALLOW %s", what, held_result[60], allow_text(value[59:0])));
+    end
+  endtask
+
+  // Register map with ALLOW
+  task automatic allow_registers();
+    logic [63:0] value;
+    logic [15:0] unmapped [0:9];
+    $display("mte_tb: ALLOW read-back and unmapped addresses");
+    check_id();
+    check_allow('0);
+    write_allow('1);
+    check_allow({4'h0, 60'hFFF_FFFF_FFFF_FFFF});
+    write_allow(64'hA5A5_A5A5_A5A5_A5A5);
+    check_allow(64'h05A5_A5A5_A5A5_A5A5);
+    write_allow(64'h5A5A_5A5A_5A5A_5A5A);
+    check_allow(64'h0A5A_5A5A_5A5A_5A5A);
+    for (int field = 0; field < 3; field++) begin
+      write_allow(64'(FIELD_MAX) << (20 * field));
+      check_allow(64'(FIELD_MAX) << (20 * field));
+    end
+
+    // Unmapped neighbours answer ERROR and change nothing
+    write_allow(64'h0123_4567_89AB_CDEF);
+    unmapped = '{16'h0005, 16'h0006, 16'h0007, 16'h000C, 16'h0014, 16'h0104, 16'h8004, 16'hFFFC, 16'hFFFF, 16'h1004};
+    foreach (unmapped[index]) begin
+      expect_access(REGISTER_WRITE, unmapped[index], '1, ERROR, value);
+      expect_access(REGISTER_READ, unmapped[index], '0, ERROR, value);
+    end
+    check_allow(64'h0123_4567_89AB_CDEF);
+
+    // Other registers leave ALLOW, and ALLOW leaves them
+    write_register(ID, '0);
+    write_register(RECORDS, '1);
+    clear_sticky(4'hF);
+    write_register(CTRL, '0);
+    check_allow(64'h0123_4567_89AB_CDEF);
+    check_id();
+    check_control('0);
+    check_status(1);
+    check_records();
+    write_allow('0);
+    check_allow('0);
+  endtask
+
+  // Each field at 0, one below the record's total, at it, at 2^20-1 and at each power of two
+  task automatic allow_fields();
+    logic [59:0] totals;
+    logic [19:0] fields [0:2];
+    logic [63:0] exact;
+    logic [63:0] value;
+    string names [0:2];
+    names = '{"above", "center", "below"};
+
+    // Every segment hits the regions that its column enables, center on three columns of four, below on two of three
+    for (int column = 0; column < 384; column++) begin
+      span_words[column] = {13'h0A11, 1'(column % 3 != 2), 1'(column % 4 != 3), 1'b1, 12'd4095, 12'd4095, 12'd0, 12'd0};
+    end
+    load_spans(0, 383);
+    clear_counters();
+    begin_table();
+    add_shaped_record(2, 2, 3, 2);
+    add_shaped_record(0, 0, 0, 17);
+    add_shaped_record(16, 382, 16, 16);
+    end_table();
+    start_engine(1'b1);
+
+    // Totals of a short record
+    $display("mte_tb: ALLOW fields on a record of four columns");
+    replay_judged(0, '0, 1'b0, "short record");
+    totals = held_result[59:0];
+    fields = '{totals[59:40], totals[39:20], totals[19:0]};
+    $display("mte_tb: short record totals %s", result_text(held_result));
+    if (fields[0] < 2 || fields[1] < 2 || fields[2] < 2 || fields[0] == fields[1] || fields[1] == fields[2]
+        || fields[0] == fields[2]) begin
+      fail($sformatf("short record totals %s do not tell the regions apart", hex60(totals)));
+    end
+    exact = totals_word(totals);
+
+    // Each field against the short record, the others at 2^20-1 or at their totals
+    for (int field = 0; field < 3; field++) begin
+      value = {4'h0, 60'hFFF_FFFF_FFFF_FFFF};
+      value[20 * field +: 20] = '0;
+      replay_judged(0, value, 1'b0, {names[field], " at 0"});
+      value[20 * field +: 20] = fields[field] - 20'd1;
+      replay_judged(0, value, 1'b0, {names[field], " one below its total"});
+      value[20 * field +: 20] = fields[field];
+      replay_judged(0, value, 1'b1, {names[field], " at its total"});
+      value[20 * field +: 20] = FIELD_MAX;
+      replay_judged(0, value, 1'b1, {names[field], " at 2^20-1"});
+      value = exact;
+      value[20 * field +: 20] = fields[field] - 20'd1;
+      replay_judged(0, value, 1'b0, {names[field], " one below, the others at their totals"});
+    end
+    replay_judged(0, exact, 1'b1, "every field at its total");
+
+    // Each field at every power of two, the others at 2^20-1
+    for (int field = 0; field < 3; field++) begin
+      for (int bit_index = 0; bit_index < 20; bit_index++) begin
+        value = {4'h0, 60'hFFF_FFFF_FFFF_FFFF};
+        value[20 * field +: 20] = 20'd1 << bit_index;
+        write_allow(value);
+        replay(0);
+        if (held_result[60] != ((20'd1 << bit_index) >= fields[field])) begin
+          fail($sformatf("short record gives pass %b under ALLOW %s", held_result[60], allow_text(value[59:0])));
+        end
+      end
+      $display("mte_tb: %s at each power of two up to 2^19 judged", names[field]);
+    end
+
+    // A cut record fails whatever ALLOW says
+    replay_judged(1, {4'h0, 60'hFFF_FFFF_FFFF_FFFF}, 1'b0, "cut column");
+
+    // Totals above 2^16 in every region
+    $display("mte_tb: ALLOW fields on a record of 384 columns of 16 beats");
+    replay_judged(2, '0, 1'b0, "long record");
+    totals = held_result[59:0];
+    fields = '{totals[59:40], totals[39:20], totals[19:0]};
+    $display("mte_tb: long record totals %s", result_text(held_result));
+    if (fields[0] < 20'h10000 || fields[1] < 20'h10000 || fields[2] < 20'h10000) begin
+      fail($sformatf("long record totals %s do not reach 2^16", hex60(totals)));
+    end
+    exact = totals_word(totals);
+    replay_judged(2, exact, 1'b1, "long record, every field at its total");
+    for (int field = 0; field < 3; field++) begin
+      value = exact;
+      value[20 * field +: 20] = fields[field] - 20'd1;
+      replay_judged(2, value, 1'b0, {"long record, ", names[field], " one below its total"});
+      value[20 * field +: 20] = fields[field] - 20'h10000;
+      replay_judged(2, value, 1'b0, {"long record, ", names[field], " 2^16 below its total"});
+    end
+    replay_judged(2, allowance_word(20'h80000, 20'h80000, 20'h80000), 1'b1, "long record, every field at 2^19");
+    stop_engine();
+    wait_idle();
+    check_records();
+    check_counters(0, 3);
+  endtask
+
+  // Writes while one-beat records give a result about every clock, then inside long records
+  task automatic allow_windows();
+    logic [63:0] values [$];
+    logic [63:0] exact;
+    logic [63:0] value;
+    longint results_before;
+    $display("mte_tb: ALLOW writes among one-beat records of 16 violations in each region");
+    begin_table();
+    for (int index = 0; index < 2400; index++) begin
+      add_shaped_record(0, 0, 0, 1);
+    end
+    end_table();
+    start_engine(1'b0);
+    play();
+    wait_clocks(100);
+
+    // Pass and fail in turn, then two values that both fail where a mix of their fields would pass
+    values.push_back(allowance_word(16, 16, 16));
+    values.push_back(allowance_word(15, 16, 16));
+    values.push_back(allowance_word(16, 16, 16));
+    values.push_back(allowance_word(16, 15, 16));
+    values.push_back(allowance_word(16, 16, 16));
+    values.push_back(allowance_word(16, 16, 15));
+    values.push_back(allowance_word(16, 16, 16));
+    values.push_back(allowance_word(16, 15, 16));
+    values.push_back(allowance_word(15, 16, 16));
+    values.push_back(allowance_word(16, 15, 16));
+    values.push_back(allowance_word(16, 16, 15));
+    values.push_back(allowance_word(15, 16, 16));
+    values.push_back({4'h0, 60'hFFF_FFFF_FFFF_FFFF});
+    values.push_back('0);
+    foreach (values[index]) begin
+      write_allow(values[index]);
+      if (window_free_results < 10) begin
+        fail($sformatf("only %0d results in the free window of an ALLOW write", window_free_results));
+      end
+    end
+    wait_results(20 * beat_total + 4000);
+
+    // Each write lands inside a record of 40 columns, whose result follows the response by hundreds of clocks
+    $display("mte_tb: ALLOW writes inside records of 40 columns of 16 beats");
+    begin_table();
+    for (int index = 0; index < 7; index++) begin
+      add_shaped_record(16, 38, 16, 16);
+    end
+    end_table();
+    results_before = results_seen;
+    play();
+    while (results_seen == results_before) begin
+      @(posedge clk);
+    end
+    exact = totals_word(held_result[59:0]);
+    for (int record = 1; record < 7; record++) begin
+      while (source_index < record_first[record] + 200) begin
+        @(posedge clk);
+      end
+      value = exact;
+      if (record % 2 == 0) begin
+        value[20 * (record / 2 - 1) +: 20] = value[20 * (record / 2 - 1) +: 20] - 20'd1;
+      end
+      write_allow(value);
+      $display("mte_tb: ALLOW to %s inside long record %0d, source at its beat %0d", allow_text(value[59:0]), record,
+               source_index - record_first[record]);
+      if (results_seen != results_before + record || source_index >= record_first[record] + 540) begin
+        fail($sformatf("ALLOW write meant for record %0d did not land well inside it", record));
+      end
+    end
+    wait_results(20 * beat_total + 4000);
+    $display("mte_tb: last long record %s", result_text(held_result));
+    stop_engine();
+    wait_idle();
+    check_records();
+    check_allow({4'h0, model.allow});
+  endtask
+
+  // ALLOW across a main reset and a ring reset in mid-traffic
+  task automatic allow_resets();
+    logic [2:0] status;
+    logic [63:0] value;
+    logic [63:0] written;
+    logic [63:0] earlier;
+    longint results_before;
+    int failed_before;
+    realtime first_free;
+    begin_table();
+    add_random_records(200, 12, 5);
+    end_table();
+    write_allow({4'h0, 60'hFFF_FFFF_FFFF_FFFF});
+    start_engine(1'b1);
+    play();
+
+    // Main reset in mid-traffic, ALLOW read in the first ring clock after it
+    wait_clocks(1500);
+    $display("mte_tb: main reset with ALLOW at 2^20-1 in every field");
+    reset_with_access(20, REGISTER_READ, ALLOW, '0, status, value);
+    if (status == OK && value != '0) begin
+      fail($sformatf("ALLOW reads %h in the first ring clock after a main reset", value));
+    end
+    wait_reset_over();
+    read_after_reset(ALLOW, value);
+    if (value != '0) begin
+      fail($sformatf("ALLOW reads %h after a main reset", value));
+    end
+    check_records();
+
+    // Records after the reset are judged against 0
+    results_before = results_seen;
+    failed_before = failed_with_hits;
+    start_engine(1'b0);
+    wait_clocks(1500);
+    $display("mte_tb: %0d results after the reset, %0d failed on violations", results_seen - results_before,
+             failed_with_hits - failed_before);
+    if (results_seen - results_before < 10 || failed_with_hits == failed_before) begin
+      fail("too few results after the main reset to show ALLOW at 0");
+    end
+    write_allow(allowance_word(900, 700, 500));
+    wait_clocks(800);
+
+    // Main reset with an ALLOW write in the first ring clock after it
+    $display("mte_tb: main reset, then an ALLOW write as the main domain leaves it");
+    written = allowance_word(400, 1200, 300);
+    reposition_on_reset = 1'b1;
+    reset_with_access(3, REGISTER_WRITE, ALLOW, written, status, value);
+    wait_reset_over();
+    reposition_on_reset = 1'b0;
+    read_after_reset(ALLOW, value);
+    if (status == OK && value != written) begin
+      fail($sformatf("ALLOW reads %h after a write answered OK, expected %h", value, written));
+    end else if (value != written && value != '0) begin
+      fail($sformatf("ALLOW reads %h after a write answered %0d, neither 0 nor %h", value, status, written));
+    end
+    model.allow = value[59:0];
+    start_engine(1'b1);
+    wait_clocks(400);
+    write_allow(allowance_word(700, 800, 900));
+    wait_clocks(400);
+
+    // Ring reset in mid-traffic, ALLOW read at the third ring edge after it
+    $display("mte_tb: ring reset with ALLOW %s", allow_text(model.allow));
+    ring_reset_hold(3);
+    ring_release_with_access(REGISTER_READ, ALLOW, '0, status, value);
+    if (status != OK || value != {4'h0, model.allow}) begin
+      fail($sformatf("ALLOW read after a ring reset answered %0d with %h, expected %h", status, value,
+                     {4'h0, model.allow}));
+    end
+    wait_clocks(400);
+
+    // Ring reset after the last byte of an ALLOW write, the write done or not
+    $display("mte_tb: ring reset during an ALLOW write");
+    earlier = {4'h0, model.allow};
+    written = allowance_word(1500, 250, 800);
+    allow_begin(written[59:0]);
+    ring.responses_due++;
+    send_frame(ring.frame(1'b0, REGISTER_WRITE, node_id, ALLOW, written), 11, 1'b0);
+    first_free = ring.last_byte_time;
+    ring_reset_hold(2);
+    ring_release_with_access(REGISTER_READ, ALLOW, '0, status, value);
+    if (status != OK || (value != earlier && value != written)) begin
+      fail($sformatf("ALLOW read after a write cut by a ring reset answered %0d with %h", status, value));
+    end
+    if (value == written) begin
+      $display("mte_tb: ALLOW write cut by a ring reset was done");
+    end else begin
+      $display("mte_tb: ALLOW write cut by a ring reset was not done");
+    end
+    allow_settle(value[59:0], first_free, ring.response_time - RING_PERIOD / 2.0);
+    ring.expect_silence(20);
+
+    // Ring reset, then an ALLOW write at the third ring edge
+    $display("mte_tb: ALLOW write at the third ring edge after a ring reset");
+    written = allowance_word(600, 600, 600);
+    ring_reset_hold(3);
+    allow_begin(written[59:0]);
+    ring_release_with_access(REGISTER_WRITE, ALLOW, written, status, value);
+    if (status != OK) begin
+      fail($sformatf("ALLOW write after a ring reset answered %0d", status));
+    end
+    allow_settle(written[59:0], ring.request_end_time, ring.response_time - RING_PERIOD / 2.0);
+    check_allow(written);
+
+    // Rest of the traffic
+    wait_results(80 * beat_total);
+    stop_engine();
+    wait_idle();
+    check_records();
+    check_allow(written);
+    $display("mte_tb: %0d results passed with violations, %0d failed", passed_with_hits, failed_with_hits);
+  endtask
+
+  task automatic test_allow();
+    bring_up();
+    allow_registers();
+    allow_fields();
+    allow_windows();
+    allow_resets();
+  endtask
+
   task automatic test_workload();
     logic loaded;
     real samples;
+    logic [63:0] allowance;
     load_case("workload", loaded);
     if (!loaded) begin
       return;
@@ -1412,8 +1915,12 @@ module mte_tb;
     bring_up();
     load_spans(0, COLUMNS - 1);
     clear_counters();
+    if (!$value$plusargs("allow=%h", allowance)) begin
+      allowance = '0;
+    end
+    write_allow(allowance);
     start_engine(1'b1);
-    $display("mte_tb: playing workload");
+    $display("mte_tb: playing workload with ALLOW %s", allow_text(allowance[59:0]));
     valid_clocks = 0;
     accepted_beats = 0;
     sustained = 1'b1;
@@ -1427,20 +1934,34 @@ module mte_tb;
     check_file_done();
     check_counters(0, COLUMNS - 1);
     check_records();
+    check_allow({4'h0, allowance[59:0]});
     if (isolated_results < 10) begin
       fail($sformatf("only %0d isolated records to measure latency", isolated_results));
     end
+    $display("mte_tb: %0d records passed with violations, %0d failed on them", passed_with_hits, failed_with_hits);
+    if (allowance[59:0] != '0 && (passed_with_hits == 0 || failed_with_hits == 0)) begin
+      fail("the workload's ALLOW does not both pass and fail records with violations");
+    end
     $display("mte_tb: %0d beats in %0d clocks with in_valid high, %0d isolated records", accepted_beats, valid_clocks,
              isolated_results);
     $display("FIGURE samples_per_clock %0.2f", $floor(samples * 100.0) / 100.0);
     $display("FIGURE result_latency_clocks %0d", worst_latency);
   endtask
 
+  // Random cases from seed to last_seed, each from its own power-on reset
   task automatic test_random();
+    for (int number = seed; number <= last_seed; number++) begin
+      random_state = 32'h9E37_79B9 ^ (32'(number) * 32'h0101_0101);
+      ring.random_state = 32'h1234_5678 ^ 32'(number);
+      random_case(number);
+    end
+  endtask
+
+  task automatic random_case(input int number);
     logic loaded;
     int last;
     string name;
-    name = $sformatf("random_%0d", seed);
+    name = $sformatf("random_%0d", number);
     load_case(name, loaded);
     if (!loaded) begin
       return;
@@ -1539,7 +2060,7 @@ module mte_tb;
 
     // Long reset in mid-traffic, a read in the first ring clock after it
     wait_clocks(1500);
-    reset_with_access(20, REGISTER_READ, STATUS, status, value);
+    reset_with_access(20, REGISTER_READ, STATUS, '0, status, value);
     wait_reset_over();
     read_after_reset(STATUS, value);
     check_status(1);
@@ -1560,7 +2081,7 @@ module mte_tb;
     // Three-clock reset, source moved to a record start, start with ALIGNED
     wait_clocks(1200);
     reposition_on_reset = 1'b1;
-    reset_with_access(3, REGISTER_READ, RECORDS, status, value);
+    reset_with_access(3, REGISTER_READ, RECORDS, '0, status, value);
     wait_reset_over();
     reposition_on_reset = 1'b0;
     read_after_reset(RECORDS, value);
@@ -2037,7 +2558,7 @@ module mte_tb;
     write_register(ID, '0);
     check_records();
     check_id();
-    expect_access(REGISTER_READ, 16'h0004, '0, ERROR, value);
+    expect_access(REGISTER_READ, 16'h0005, '0, ERROR, value);
     expect_access(REGISTER_READ, 16'h0100, '0, ERROR, value);
     expect_access(REGISTER_WRITE, 16'hFFFF, '1, ERROR, value);
     expect_access(REGISTER_READ, 16'h8003, '0, ERROR, value);
@@ -2472,10 +2993,14 @@ module mte_tb;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("last_seed=%d", last_seed) || last_seed < seed) begin
+      last_seed = seed;
+    end
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     ring.random_state = 32'h1234_5678 ^ 32'(seed);
     case (test_name)
-      "random", "reset_ring", "wrap": watchdog_us = 1500;
+      "reset_ring", "wrap": watchdog_us = 1500;
+      "random": watchdog_us = 1500 * (last_seed - seed + 1);
       "reset_main", "saturation": watchdog_us = 3000;
       "framing": watchdog_us = 5000;
       default: watchdog_us = 7000;
@@ -2501,10 +3026,12 @@ module mte_tb;
       "backpressure": test_backpressure();
       "stall": test_stall();
       "wrap": test_wrap();
+      "allow": test_allow();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_clocks(20);
-    $display("mte_tb: %0d results checked, %0d ring bytes forwarded", results_seen, ring.forwarded);
+    $display("mte_tb: %0d results checked, %0d against release 1.4's rule with ALLOW at 0, %0d ring bytes forwarded",
+             results_seen, zero_rule_results, ring.forwarded);
     finish_run();
   end
 
diff --git a/tb/mte_tb_model.sv b/tb/mte_tb_model.sv
index 09005a9..5e7f28c 100644
--- a/tb/mte_tb_model.sv
+++ b/tb/mte_tb_model.sv
@@ -20,7 +20,6 @@ module mte_tb_model;
 
   typedef struct packed {
     logic        error;
-    logic        pass;
     logic [59:0] totals;
     int          number;
     longint      last_cycle;
@@ -73,6 +72,9 @@ module mte_tb_model;
   int unsigned records_given = 0;
   int unsigned records_failed = 0;
 
+  // ALLOW as the results must see it, fields in the register's order: above, center, below from bit 0
+  logic [59:0] allow = '0;
+
   // Expect RECORDS to stop at 2^32-1 instead of wrapping, which the wrap test must reject
   logic records_saturate = 1'b0;
 
@@ -141,7 +143,6 @@ module mte_tb_model;
   task automatic finish_record(input longint cycle);
     result_t entry;
     entry.error = record_error;
-    entry.pass = !record_error && (record_totals == '0);
     entry.totals = record_totals;
     entry.number = record_number;
     entry.last_cycle = cycle;
@@ -271,6 +272,13 @@ module mte_tb_model;
     drop_state = DROP_ABORT;
   endtask
 
+  // Pass rule of a result against one ALLOW value
+  // Totals hold above in bits 59:40 and below in bits 19:0, the reverse of the register's fields.
+  function automatic logic judge(input logic error, input logic [59:0] totals, input logic [59:0] allowance);
+    return !error && totals[59:40] <= allowance[19:0] && totals[39:20] <= allowance[39:20]
+           && totals[19:0] <= allowance[59:40];
+  endfunction
+
   // Main reset at the fourth edge
   task automatic main_reset();
     record_open = 1'b0;
@@ -287,6 +295,7 @@ module mte_tb_model;
     record_cut = 1'b0;
     records_given = 0;
     records_failed = 0;
+    allow = '0;
   endtask
 
   // Start command
@@ -296,20 +305,22 @@ module mte_tb_model;
     end
   endtask
 
-  // Take the next expected result as given
-  task automatic take_result(input longint cycle, output logic [61:0] word, output int number, output longint last_cycle,
-                             output logic isolated);
+  // Take the next expected result as given, judged against an ALLOW value
+  task automatic take_result(input longint cycle, input logic [59:0] allowance, output logic [61:0] word, output int number,
+                             output longint last_cycle, output logic isolated);
     result_t entry;
     given_t done;
+    logic pass;
     entry = expected.pop_front();
-    word = {entry.error, entry.pass, entry.totals};
+    pass = judge(entry.error, entry.totals, allowance);
+    word = {entry.error, pass, entry.totals};
     number = entry.number;
     last_cycle = entry.last_cycle;
     isolated = entry.isolated;
     if (!(records_saturate && records_given == '1)) begin
       records_given++;
     end
-    if (!entry.pass && !(records_saturate && records_failed == '1)) begin
+    if (!pass && !(records_saturate && records_failed == '1)) begin
       records_failed++;
     end
     done.number = entry.number;
