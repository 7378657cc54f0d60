// Mask-test engine testbench
`timescale 1ns/1ps

module mte_tb;

  localparam logic [3:0] NODE = 4'd9;
  localparam logic [3:0] OTHER_NODE = 4'd4;
  localparam logic [63:0] ID_VALUE = 64'h4D54_4500_0001_0018;
  localparam int ENTRIES = 16384;
  localparam int COLUMNS = 1024;
  localparam int LATENCY_LIMIT = 34;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.7;
  localparam realtime FOREVER = 1.0e15;
  localparam logic [207:0] BEAT_END = '1;
  localparam logic [63:0] RESULT_END = '1;

  // Commands
  localparam logic [2:0] REGISTER_READ = 3'd0;
  localparam logic [2:0] REGISTER_WRITE = 3'd1;
  localparam logic [2:0] SPAN_READ = 3'd2;
  localparam logic [2:0] SPAN_WRITE = 3'd3;
  localparam logic [2:0] COUNTER_READ = 3'd4;
  localparam logic [2:0] COUNTER_CLEAR = 3'd5;

  // Response status
  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] BUSY = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] ERROR = 3'd3;
  localparam logic [2:0] NO_ANSWER = 3'd7;

  // Registers
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] RECORDS = 16'h0002;
  localparam logic [15:0] ID = 16'h0003;

  // Node number of the ring master and of the design's strap
  // Both change only while the ring domain is in reset, because the strap is static.
  logic [3:0] node_id = NODE;
  logic [3:0] node_strap = NODE;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Sample and result ports
  logic in_valid = 1'b0;
  logic [191:0] in_data = '0;
  logic in_col_last = 1'b0;
  logic in_rec_last = 1'b0;
  wire in_ready;
  wire res_valid;
  wire res_pass;
  wire res_error;
  wire [19:0] res_above;
  wire [19:0] res_center;
  wire [19:0] res_below;

  // Ring and test ports
  wire ring_in_valid;
  wire ring_in_sof;
  wire [7:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_sof;
  wire [7:0] ring_out_data;
  wire [9:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.533;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock starts at an odd offset
  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  mte dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_col_last(in_col_last),
    .in_rec_last(in_rec_last),
    .in_ready(in_ready),
    .res_valid(res_valid),
    .res_pass(res_pass),
    .res_error(res_error),
    .res_above(res_above),
    .res_center(res_center),
    .res_below(res_below),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .ring_node_id(node_strap),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  mte_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data)
  );

  mte_tb_model model ();

  // Run state
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int unsigned random_state = 32'h9E37_79B9;
  longint cycle = 0;

  // Main reset sequence
  int reset_request = 0;
  realtime reset_not_before = 0.0;
  int reset_left = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  logic reset_asserting = 1'b0;
  logic main_in_reset = 1'b0;
  logic reposition_on_reset = 1'b0;
  realtime reset_fall_times [$];
  realtime reset_assert_times [$];
  realtime reset_leave_times [$];

  // What the bench knows of the engine
  logic port_checks = 1'b0;
  logic ready_low_until_start = 1'b0;
  logic stopped_known = 1'b0;
  logic run_bit = 1'b0;
  logic started_since_reset = 1'b0;
  logic drop_confirmed = 1'b0;
  longint record_drop_cycle = 0;
  logic sustained = 1'b0;
  logic latency_check = 1'b0;

  // Source
  logic [207:0] beats [0:ENTRIES-1];
  int beat_total = 0;
  int record_total = 0;
  int record_first [0:ENTRIES-1];
  logic [127:0] shapes [$];
  int queued_records = 0;
  logic source_running = 1'b0;
  logic source_pause = 1'b0;
  int source_index = 0;
  int source_limit = 0;
  int source_idle = 0;
  int source_repeats = 0;
  int stall_percent = 0;
  logic offer_taken = 1'b0;
  longint accepted_beats = 0;
  longint valid_clocks = 0;
  realtime record_end_time = 0.0;

  // Results
  logic [61:0] held_result = '0;
  longint results_seen = 0;
  int isolated_results = 0;
  longint worst_latency = 0;
  int last_result_number = 0;
  longint last_result_latency = 0;

  // Case files
  logic [63:0] span_words [0:COLUMNS-1];
  logic [63:0] file_results [0:ENTRIES-1];
  logic [59:0] file_counters [0:COLUMNS-1];
  logic file_active = 1'b0;
  int file_result_total = 0;
  int file_result_index = 0;

  // Requests to the RTL wrapper, which reaches inside the design
  localparam int RTL_PRESET_RECORDS = 1;
  localparam int RTL_STALL = 2;
  localparam int RTL_RESUME = 3;
  int rtl_request = 0;
  logic [31:0] preset_given = '0;
  logic [31:0] preset_failed = '0;
  logic ready_rule_check = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors + ring.errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + ring.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic string hex60(input logic [59:0] word);
    return $sformatf("%05h %05h %05h", word[59:40], word[39:20], word[19:0]);
  endfunction

  function automatic string result_text(input logic [61:0] word);
    return $sformatf("error %b pass %b totals %s", word[61], word[60], hex60(word[59:0]));
  endfunction

  // Apply a requested main reset and follow its edges
  task automatic sequence_reset();
    if (reset_request > 0 && rst_n && $realtime >= reset_not_before) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      reset_fall_cycle = cycle;
      reset_asserting = 1'b1;
      reset_fall_times.push_back($realtime);
      reset_assert_times.push_back($realtime + 3.5 * period_ns);
      reset_leave_times.push_back(FOREVER);
      $display("mte_tb: main reset for %0d clocks at %0.1f ns", reset_left, $realtime);
    end else if (!rst_n) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_rise_cycle = cycle;
        reset_leave_times[reset_leave_times.size() - 1] = $realtime + 3.5 * period_ns;
      end
    end

    // Fourth edge after the fall
    if (reset_asserting && cycle == reset_fall_cycle + 4) begin
      reset_asserting = 1'b0;
      main_in_reset = 1'b1;
      model.main_reset();
      port_checks = 1'b1;
      ready_low_until_start = 1'b1;
      stopped_known = 1'b0;
      run_bit = 1'b0;
      started_since_reset = 1'b0;
      drop_confirmed = 1'b0;
      held_result = '0;
      if (reposition_on_reset) begin
        reposition_source();
      end
    end

    // Fourth edge after the rise
    if (main_in_reset && rst_n && cycle == reset_rise_cycle + 4) begin
      main_in_reset = 1'b0;
    end
  endtask

  // Move the source to the next record start while the port is in reset
  task automatic reposition_source();
    if (source_index > 0 && !beats[source_index - 1][193]) begin
      while (!beats[source_index][193]) begin
        source_index++;
      end
      source_index++;
    end
    in_valid = 1'b0;
    offer_taken = 1'b0;
    source_idle = 0;
  endtask

  // Beat accepted at the last edge
  task automatic take_beat();
    int drop_before;
    drop_before = model.drop_state;
    model.accept_beat(in_data, in_col_last, in_rec_last, cycle);
    accepted_beats++;
    if (in_rec_last) begin
      record_end_time = $realtime - period_ns / 2.0;
    end
    if (model.drop_state == model.DROP_RECORD && drop_before != model.DROP_RECORD) begin
      record_drop_cycle = cycle;
    end
    if (!model.dropping()) begin
      drop_confirmed = 1'b0;
    end
    source_index++;
    if (beats[source_index] == BEAT_END && source_repeats > 0) begin
      source_repeats--;
      source_index = 0;
    end
    source_idle = (beats[source_index] == BEAT_END) ? 0 : int'(beats[source_index][207:200]);
  endtask

  // Result port
  task automatic check_result_port();
    logic [61:0] seen;
    logic [61:0] expected;
    int number;
    longint last_cycle;
    logic isolated;
    longint latency;
    if (!port_checks) begin
      return;
    end
    seen = {res_error, res_pass, res_above, res_center, res_below};
    if (!res_valid) begin
      if (seen != held_result) begin
        fail($sformatf("res_* changed without res_valid: %s, held %s", result_text(seen), result_text(held_result)));
        held_result = seen;
      end
      return;
    end
    held_result = seen;
    if (main_in_reset) begin
      fail("res_valid high while the main domain is in reset");
      return;
    end
    results_seen++;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected result %s", result_text(seen)));
      return;
    end
    model.take_result(cycle, expected, number, last_cycle, isolated);
    last_result_number = number;
    last_result_latency = cycle - last_cycle;

    // Against the case file, or the model alone
    if (file_active) begin
      if (file_result_index >= file_result_total) begin
        fail($sformatf("result %0d beyond the %0d of the case file", file_result_index, file_result_total));
      end else begin
        if (seen != file_results[file_result_index][61:0]) begin
          fail($sformatf("result %0d is %s, case file %s", file_result_index, result_text(seen),
                         result_text(file_results[file_result_index][61:0])));
        end
        if (expected != file_results[file_result_index][61:0]) begin
          fail($sformatf("bench model gives %s for result %0d, case file %s", result_text(expected), file_result_index,
                         result_text(file_results[file_result_index][61:0])));
        end
      end
      file_result_index++;
    end else if (seen != expected) begin
      fail($sformatf("result of record %0d is %s, expected %s", number, result_text(seen), result_text(expected)));
    end

    // Latency of isolated records
    if (isolated) begin
      latency = cycle - last_cycle;
      isolated_results++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency_check && latency > LATENCY_LIMIT) begin
        fail($sformatf("isolated record %0d gave its result %0d edges after its last beat", number, latency));
      end
    end
  endtask

  // Rules of in_ready
  task automatic check_ready();
    if (!port_checks) begin
      return;
    end
    if (ready_low_until_start && in_ready) begin
      fail("in_ready high after a main reset before the start");
    end else if (stopped_known && !model.record_open && !model.dropping() && in_ready) begin
      fail("in_ready high while the engine is stopped at a record boundary");
    end
    if (drop_confirmed && model.dropping() && !in_ready) begin
      fail("in_ready low while beats are dropped");
    end
    if (model.drop_state == model.DROP_RECORD && cycle > record_drop_cycle && !in_ready) begin
      fail("in_ready low while the rest of a cut record is dropped");
    end
  endtask

  // Offer the next beat or hold the current one
  task automatic drive_source();
    logic [207:0] word;
    if (!(in_valid && !offer_taken)) begin
      in_valid = 1'b0;
      if (source_running && !source_pause && source_index < source_limit) begin
        if (source_idle > 0) begin
          source_idle--;
        end else if (stall_percent == 0 || random_below(100) >= stall_percent) begin
          word = beats[source_index];
          in_valid = 1'b1;
          in_data = word[191:0];
          in_col_last = word[192];
          in_rec_last = word[193];
        end
      end
    end
    offer_taken = in_valid && in_ready;
    if (in_valid) begin
      valid_clocks++;
      if (sustained && port_checks && !in_ready) begin
        fail("in_ready low in sustained traffic");
      end
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (offer_taken) begin
      take_beat();
    end
    sequence_reset();
    check_result_port();
    check_ready();
    model.commit(cycle);
    drive_source();
  end

  // Status that a main reset allows: 0 normal, 1 RESET, 2 either
  function automatic int reset_verdict(input realtime last_byte, input realtime response_start);
    int verdict;
    verdict = 0;
    for (int index = 0; index < reset_fall_times.size(); index++) begin
      if (last_byte >= reset_assert_times[index] && last_byte < reset_leave_times[index]) begin
        return 1;
      end
      if (last_byte >= reset_leave_times[index] && last_byte <= reset_leave_times[index] + 4.0 * RING_PERIOD) begin
        verdict = 2;
      end
      if (last_byte < reset_assert_times[index] && response_start >= reset_fall_times[index]) begin
        verdict = 2;
      end
    end
    return verdict;
  endfunction

  // Judge an answer against the resets around it
  task automatic judge_answer(input logic [2:0] command, input logic [15:0] address, input logic [2:0] status,
                              input logic [63:0] read_data);
    int verdict;
    verdict = reset_verdict(ring.request_end_time, ring.response_time);
    if (verdict == 1 && status != RESET) begin
      fail($sformatf("command %0d at %h answered %0d while the main domain was in reset", command, address, status));
    end
    // A RESET answer comes at once, taken as within 20 ring clocks
    if (verdict == 1 && ring.response_edge - ring.request_end_edge > 20) begin
      fail($sformatf("RESET answer %0d ring clocks after the request", ring.response_edge - ring.request_end_edge));
    end
    if (verdict == 0 && status == RESET) begin
      fail($sformatf("command %0d at %h answered RESET with no main reset near", command, address));
    end
    if ((status == BUSY || status == ERROR) && read_data != '0) begin
      fail($sformatf("command %0d at %h answered %0d with data %h", command, address, status, read_data));
    end
    if (status == OK && (command == REGISTER_WRITE || command == SPAN_WRITE || command == COUNTER_CLEAR) && read_data != '0) begin
      fail($sformatf("write command %0d at %h answered with data %h", command, address, read_data));
    end
  endtask

  // Operations that the bench process runs for the tests
  localparam int DO_ACCESS = 1;
  localparam int DO_SEND = 2;
  localparam int DO_STATUS = 3;
  localparam int DO_IDLE = 4;
  localparam int DO_COUNTERS = 5;
  localparam int DO_SPANS = 6;
  localparam int DO_LOAD = 7;
  localparam int DO_RECORDS = 8;
  localparam int DO_CONTROL = 9;
  localparam int DO_BUILD = 10;

  int operation = 0;
  logic [2:0] operation_command = 3'd0;
  logic [15:0] operation_address = 16'h0000;
  logic [63:0] operation_data = '0;
  logic operation_check = 1'b0;
  logic [2:0] operation_expected = 3'd0;
  longint operation_edge = 0;
  int operation_first = 0;
  int operation_last = 0;
  logic [127:0] operation_bytes = '0;
  logic [15:0] operation_sofs = 16'h0000;
  int operation_count = 0;
  logic operation_gaps = 1'b0;
  logic [2:0] answer_status = 3'd0;
  logic [63:0] answer_data = '0;
  logic answer_given = 1'b0;

  // Hand an operation to the bench process and wait for it
  task automatic run_operation(input int kind);
    operation = kind;
    wait (operation == 0);
  endtask

  // One ring access with its checks
  task automatic perform_access(input logic [2:0] command, input logic [15:0] address, input logic [63:0] data,
                                input logic check, input logic [2:0] expected, input longint last_edge);
    if (last_edge > 0) begin
      ring.access_at(last_edge, command, address, data, answer_status, answer_data, answer_given);
    end else begin
      ring.access(command, address, data, 1'b1, answer_status, answer_data, answer_given);
    end
    if (answer_given) begin
      judge_answer(command, address, answer_status, answer_data);
    end
    if (check && answer_given && answer_status != expected) begin
      fail($sformatf("command %0d at %h answered %0d, expected %0d", command, address, answer_status, expected));
    end
  endtask

  // Register read inside the bench process
  task automatic perform_read(input logic [15:0] address, output logic [63:0] value);
    perform_access(REGISTER_READ, address, '0, 1'b1, OK, 0);
    value = answer_data;
  endtask

  // Check STATUS against the model, with IDLE expected 0, 1 or either (-1)
  task automatic perform_status(input int idle_expected);
    logic [63:0] value;
    perform_read(STATUS, value);
    if (value[63:12] != '0 || value[7:3] != '0) begin
      fail($sformatf("STATUS %h has reserved bits set", value));
    end
    if (value[11:8] != model.sticky()) begin
      fail($sformatf("STATUS sticky bits %b, expected %b", value[11:8], model.sticky()));
    end
    if (value[0] != run_bit) begin
      fail($sformatf("STATUS RUNNING %b, expected %b", value[0], run_bit));
    end
    if (run_bit && value[1]) begin
      fail("STATUS IDLE set while running");
    end
    if (idle_expected >= 0 && value[1] != idle_expected[0]) begin
      fail($sformatf("STATUS IDLE %b, expected %0d", value[1], idle_expected));
    end
    if (!(model.drop_state == model.DROP_RESET && !started_since_reset) && value[2] != model.dropping()) begin
      fail($sformatf("STATUS DROPPING %b, expected %b", value[2], model.dropping()));
    end
  endtask

  // Poll STATUS until the engine is idle
  task automatic perform_idle();
    logic [63:0] value;
    int tries;
    tries = 0;
    value = '0;
    while (!value[1] && tries < 5) begin
      perform_read(STATUS, value);
      tries++;
    end
    if (!value[1]) begin
      fail($sformatf("engine not idle, STATUS %h", value));
    end
    perform_status(1);
  endtask

  // Read counters and hold them to the model and the case file
  task automatic perform_counters(input int first, input int last);
    logic [63:0] value;
    $display("mte_tb: reading counters %0d to %0d", first, last);
    for (int column = first; column <= last; column++) begin
      perform_access(COUNTER_READ, 16'(column), '0, 1'b1, OK, 0);
      value = answer_data;
      if (value[63:60] != 4'h0) begin
        fail($sformatf("counter %0d reads %h with bits 63:60 set", column, value));
      end
      if (!model.count_fits(column, value[59:0])) begin
        if (model.low_word(column) == model.high_word(column)) begin
          fail($sformatf("counter %0d reads %s, expected %s", column, hex60(value[59:0]), hex60(model.low_word(column))));
        end else begin
          fail($sformatf("counter %0d reads %s, outside %s to %s", column, hex60(value[59:0]),
                         hex60(model.low_word(column)), hex60(model.high_word(column))));
        end
      end
      if (file_active) begin
        if (value[59:0] != file_counters[column]) begin
          fail($sformatf("counter %0d reads %s, case file %s", column, hex60(value[59:0]), hex60(file_counters[column])));
        end
        if (model.low_word(column) != file_counters[column] || model.high_word(column) != file_counters[column]) begin
          fail($sformatf("bench model gives %s for counter %0d, case file %s", hex60(model.high_word(column)), column,
                         hex60(file_counters[column])));
        end
      end
    end
  endtask

  // Read span words back
  task automatic perform_spans(input int first, input int last);
    $display("mte_tb: reading spans %0d to %0d", first, last);
    for (int column = first; column <= last; column++) begin
      perform_access(SPAN_READ, 16'(column), '0, 1'b1, OK, 0);
      if (answer_data != model.spans[column]) begin
        fail($sformatf("span %0d reads %h, expected %h", column, answer_data, model.spans[column]));
      end
    end
  endtask

  // Write span words and keep them in the model
  task automatic perform_load(input int first, input int last);
    $display("mte_tb: writing spans %0d to %0d", first, last);
    for (int column = first; column <= last; column++) begin
      perform_access(SPAN_WRITE, 16'(column), span_words[column], 1'b1, OK, 0);
      model.spans[column] = span_words[column];
    end
  endtask

  task automatic perform_records();
    logic [63:0] value;
    perform_read(RECORDS, value);
    if (value[31:0] != model.records_given || value[63:32] != model.records_failed) begin
      fail($sformatf("RECORDS %0d given %0d failed, expected %0d and %0d", value[31:0], value[63:32],
                     model.records_given, model.records_failed));
    end
  endtask

  task automatic perform_control(input logic [63:0] expected);
    logic [63:0] value;
    perform_read(CTRL, value);
    if (value != expected) begin
      fail($sformatf("CTRL reads %h, expected %h", value, expected));
    end
  endtask

  // Bench process
  initial begin
    forever begin
      wait (operation != 0);
      case (operation)
        DO_ACCESS: perform_access(operation_command, operation_address, operation_data, operation_check, operation_expected,
                                  operation_edge);
        DO_SEND: ring.send_sequence(operation_bytes, operation_sofs, operation_count, operation_gaps);
        DO_STATUS: perform_status(operation_first);
        DO_IDLE: perform_idle();
        DO_COUNTERS: perform_counters(operation_first, operation_last);
        DO_SPANS: perform_spans(operation_first, operation_last);
        DO_LOAD: perform_load(operation_first, operation_last);
        DO_RECORDS: perform_records();
        DO_CONTROL: perform_control(operation_data);
        DO_BUILD: build_table();
        default: fail($sformatf("unknown operation %0d", operation));
      endcase
      operation = 0;
    end
  end

  task automatic access(input logic [2:0] command, input logic [15:0] address, input logic [63:0] data,
                        output logic [2:0] status, output logic [63:0] read_data);
    operation_command = command;
    operation_address = address;
    operation_data = data;
    operation_check = 1'b0;
    operation_edge = 0;
    run_operation(DO_ACCESS);
    status = answer_given ? answer_status : NO_ANSWER;
    read_data = answer_data;
  endtask

  task automatic expect_access(input logic [2:0] command, input logic [15:0] address, input logic [63:0] data,
                               input logic [2:0] expected_status, output logic [63:0] read_data);
    operation_command = command;
    operation_address = address;
    operation_data = data;
    operation_check = 1'b1;
    operation_expected = expected_status;
    operation_edge = 0;
    run_operation(DO_ACCESS);
    read_data = answer_data;
  endtask

  // Access whose last byte the node takes at a given ring edge
  task automatic access_at(input longint last_edge, input logic [2:0] command, input logic [15:0] address,
                           output logic [2:0] status, output logic [63:0] read_data);
    operation_command = command;
    operation_address = address;
    operation_data = '0;
    operation_check = 1'b0;
    operation_edge = last_edge;
    run_operation(DO_ACCESS);
    status = answer_given ? answer_status : NO_ANSWER;
    read_data = answer_data;
  endtask

  // Raw bytes on the ring
  task automatic send_bytes(input logic [127:0] bytes, input logic [15:0] sofs, input int count, input logic gaps);
    operation_bytes = bytes;
    operation_sofs = sofs;
    operation_count = count;
    operation_gaps = gaps;
    run_operation(DO_SEND);
  endtask

  task automatic send_frame(input logic [87:0] bytes, input int count, input logic gaps);
    send_bytes({bytes, 40'h0}, 16'h0001, count, gaps);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    expect_access(REGISTER_READ, address, '0, OK, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] value);
    logic [63:0] unused;
    expect_access(REGISTER_WRITE, address, value, OK, unused);
  endtask

  // Repeat a register read until it is not answered RESET
  task automatic read_after_reset(input logic [15:0] address, output logic [63:0] value);
    logic [2:0] status;
    int tries;
    tries = 0;
    status = RESET;
    while (status == RESET && tries < 4) begin
      access(REGISTER_READ, address, '0, status, value);
      tries++;
    end
    if (status != OK) begin
      fail($sformatf("register %h still answered %0d after a main reset", address, status));
    end
  endtask

  task automatic check_status(input int idle_expected);
    operation_first = idle_expected;
    run_operation(DO_STATUS);
  endtask

  task automatic wait_idle();
    run_operation(DO_IDLE);
  endtask

  task automatic check_counters(input int first, input int last);
    operation_first = first;
    operation_last = last;
    run_operation(DO_COUNTERS);
  endtask

  task automatic check_spans(input int first, input int last);
    operation_first = first;
    operation_last = last;
    run_operation(DO_SPANS);
  endtask

  task automatic load_spans(input int first, input int last);
    operation_first = first;
    operation_last = last;
    run_operation(DO_LOAD);
  endtask

  task automatic check_records();
    run_operation(DO_RECORDS);
  endtask

  task automatic check_control(input logic [63:0] expected);
    operation_data = expected;
    run_operation(DO_CONTROL);
  endtask

  task automatic clear_counters();
    logic [63:0] unused;
    expect_access(COUNTER_CLEAR, 16'h0000, '0, OK, unused);
    model.clear_counts();
  endtask

  task automatic start_engine(input logic aligned);
    @(posedge clk);
    model.start(aligned);
    ready_low_until_start = 1'b0;
    stopped_known = 1'b0;
    started_since_reset = 1'b1;
    write_register(CTRL, {61'b0, aligned, 1'b0, 1'b1});
    @(posedge clk);
    run_bit = 1'b1;
    drop_confirmed = model.dropping();
  endtask

  task automatic stop_engine();
    write_register(CTRL, '0);
    @(posedge clk);
    run_bit = 1'b0;
    stopped_known = 1'b1;
  endtask

  // Abort with the source paused
  task automatic abort_engine(input logic run);
    @(posedge clk);
    model.abort(cycle);
    write_register(CTRL, {62'b0, 1'b1, run});
    @(posedge clk);
    run_bit = 1'b0;
    stopped_known = 1'b1;
    drop_confirmed = model.dropping();
  endtask

  // Abort whose last byte follows the last beat the source offers
  task automatic abort_after_last_beat();
    logic [87:0] request;
    logic [87:0] response;
    logic answered;
    longint sent_cycle;
    longint results_before;
    request = ring.frame(1'b0, REGISTER_WRITE, node_id, CTRL, 64'h3);
    send_bytes({request, 40'h0}, 16'h0001, 10, 1'b0);
    wait_source(4000);
    @(posedge clk);
    model.abort(cycle);
    results_before = results_seen;
    ring.responses_due++;
    send_bytes({request[7:0], 120'h0}, 16'h0000, 1, 1'b0);
    sent_cycle = cycle;
    ring.wait_response(1000, answered, response);
    if (!answered || response[86:84] != OK) begin
      fail($sformatf("abort answered %0d with status %0d", answered, response[86:84]));
    end
    @(posedge clk);
    run_bit = 1'b0;
    stopped_known = 1'b1;
    drop_confirmed = model.dropping();
    if (results_seen == results_before) begin
      fail("abort landed after the last result; the case is not reached");
    end
    $display("mte_tb: abort sent %0d clocks before the response, %0d results meanwhile", cycle - sent_cycle,
             results_seen - results_before);
  endtask

  // Cut a record at column 1,023 with the source paused, then abort while its rest is dropped
  task automatic cut_then_abort(input int record, input int cut_beats);
    int cut_end;
    longint results_before;
    cut_end = record_first[record] + COLUMNS - 1 + cut_beats;
    clear_sticky(4'hF);
    $display("mte_tb: record cut where column 1023 ends on its beat %0d, source paused", cut_beats);
    set_limit(cut_end);
    wait_source(8000);
    wait_clocks(60);
    if (model.expected.size() > 0 || last_result_number != model.record_number) begin
      fail("no result of the record cut at column 1023 while the source paused");
    end else if (last_result_latency > LATENCY_LIMIT) begin
      fail($sformatf("record cut at column 1023 gave its result %0d edges after the cut", last_result_latency));
    end else begin
      $display("mte_tb: result %0d edges after the cut", last_result_latency);
    end
    check_status(-1);

    // Abort after one more dropped beat
    set_limit(cut_end + 1);
    wait_source(400);
    results_before = results_seen;
    $display("mte_tb: abort while the rest of the cut record is dropped");
    abort_engine(1'b1);
    check_status(-1);
    set_limit(record_first[record + 1]);
    wait_source(4000);
    wait_clocks(40);
    if (results_seen != results_before) begin
      fail("abort while a cut record was dropped gave a result");
    end
    check_status(1);

    // Next record after a restart
    start_engine(1'b0);
    set_limit(record_first[record + 2]);
    wait_results(8000);
    check_status(0);
  endtask

  // Play the table's record with a stop inside it, and time one read after its last beat
  task automatic timed_read(input real offset, input logic [2:0] command, input logic [15:0] address, output real actual,
                            output logic [2:0] status, output logic [63:0] value);
    longint earliest;
    longint target;
    realtime reference;
    realtime edge_time;
    realtime last_beat;
    realtime release_time;
    real error;
    real best_error;

    // Begin the record and stop the engine inside it
    start_engine(1'b0);
    play();
    set_limit(1);
    wait_source(400);
    stop_engine();

    // Pick the ring edge whose phase to the main clock comes nearest the offset
    @(negedge ring_clk);
    @(posedge clk);
    reference = $realtime;
    earliest = ring.edges + 13 + longint'($ceil((offset + real'(beat_total) + 2.0) * period_ns / RING_PERIOD));
    target = earliest;
    release_time = 0.0;
    best_error = 1.0e9;
    for (longint candidate = earliest; candidate < earliest + 16; candidate++) begin
      edge_time = ring.last_edge_time + real'(candidate - ring.edges) * RING_PERIOD;
      last_beat = reference + $floor((edge_time - offset * period_ns - reference) / period_ns + 0.5) * period_ns;
      error = (edge_time - last_beat) / period_ns - offset;
      if (error < 0.0) begin
        error = -error;
      end
      if (error < best_error) begin
        best_error = error;
        target = candidate;
        release_time = last_beat - real'(beat_total - 1) * period_ns;
      end
    end

    // Release the source so that its last beat comes the offset before the request's last byte
    fork
      access_at(target, command, address, status, value);
      begin
        #(release_time - $realtime - period_ns / 2.0);
        @(posedge clk);
        source_limit = beat_total;
      end
    join
    actual = (ring.request_end_time - record_end_time) / period_ns;
    wait_results(4000);
  endtask

  // Play the table from its start
  task automatic play();
    @(posedge clk);
    source_index = 0;
    source_limit = beat_total;
    source_idle = int'(beats[0][207:200]);
    source_pause = 1'b0;
    source_running = 1'b1;
  endtask

  task automatic set_limit(input int limit);
    @(posedge clk);
    source_limit = limit;
  endtask

  function automatic logic source_done();
    return !in_valid && (source_pause || !source_running || source_index >= source_limit);
  endfunction

  // Wait until the source has nothing to offer
  task automatic wait_source(input int timeout);
    int waited;
    waited = 0;
    while (!source_done() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Wait for every expected result, then settle the counters
  task automatic wait_results(input int timeout);
    int waited;
    waited = 0;
    while ((model.expected.size() > 0 || !source_done()) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%0d results missing, source at beat %0d of %0d", model.expected.size(), source_index, source_limit));
    end
    repeat (model.COMMIT_DELAY) @(posedge clk);
    model.commit(cycle + 64'd1000000);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the main domain is out of reset and the ring knows it
  task automatic wait_reset_over();
    wait (rst_n == 1'b1 && reset_request == 0);
    while (reset_leave_times.size() > 0 && $realtime < reset_leave_times[reset_leave_times.size() - 1] + 8.0 * RING_PERIOD) begin
      @(posedge clk);
    end
  endtask

  task automatic clear_sticky(input logic [3:0] mask);
    write_register(STATUS, {52'b0, mask, 8'b0});
    model.clear_sticky(mask);
  endtask

  // Stop at the next record boundary and drain
  task automatic stop_at_boundary();
    int next;
    @(posedge clk);
    next = source_index;
    while (next < beat_total && next > 0 && !beats[next - 1][193]) begin
      next++;
    end
    source_limit = next;
    wait_results(20 * (next - source_index) + 4000);
    stop_engine();
    wait_idle();
  endtask

  // Power-on resets of both domains
  task automatic bring_up();
    $display("mte_tb: power-on reset");
    #1;
    ring_rst_n = 1'b0;
    reset_request = 12;
    reset_not_before = 0.0;
    repeat (3) @(negedge ring_clk);
    ring.checking = 1'b1;
    wait (reset_request == 0 && rst_n == 1'b1);
    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    wait_reset_over();
    check_id();
  endtask

  task automatic check_id();
    logic [63:0] value;
    read_register(ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
  endtask

  // Main reset whose end falls just before the request's last byte
  task automatic reset_with_access(input int low_clocks, input logic [2:0] command, input logic [15:0] address,
                                   output logic [2:0] status, output logic [63:0] read_data);
    longint target;
    realtime target_time;
    @(negedge ring_clk);
    target = ring.edges + 14 + longint'((low_clocks + 4) * period_ns / RING_PERIOD);
    target_time = ring.last_edge_time + real'(target - ring.edges) * RING_PERIOD;
    reset_not_before = target_time - RING_PERIOD - (real'(low_clocks) + 3.5) * period_ns + 0.5;
    reset_request = low_clocks;
    access_at(target, command, address, status, read_data);
    $display("mte_tb: access ending %0.1f ns after the main domain left reset answered %0d",
             ring.request_end_time - reset_leave_times[reset_leave_times.size() - 1], status);
  endtask

  // Main reset some ring clocks after a request's last byte
  task automatic reset_during_access(input int delay, input int low_clocks, input logic [2:0] command,
                                     input logic [15:0] address, input logic [63:0] data, output logic [2:0] status);
    logic [63:0] read_data;
    fork
      access(command, address, data, status, read_data);
      begin
        repeat (12 + delay) @(negedge ring_clk);
        reset_not_before = $realtime;
        reset_request = low_clocks;
      end
    join
    $display("mte_tb: command %0d cut by a main reset answered %0d", command, status);
  endtask

  // Hold the ring reset, ending at a falling ring edge
  task automatic ring_reset_hold(input int cycles);
    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b0;
    #1;
    if (ring_out_valid) begin
      fail("ring_out_valid high after ring_rst_n fell");
    end
    ring.abandon();
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Release the ring reset with two ignored bytes, then a request at the third edge
  task automatic ring_release_with_access(input logic [2:0] command, input logic [15:0] address, input logic [63:0] data,
                                          output logic [2:0] status, output logic [63:0] read_data);
    logic [127:0] bytes;
    logic answered;
    logic [87:0] response;
    bytes = {1'b0, 3'd0, OTHER_NODE, 8'h00, ring.frame(1'b0, command, node_id, address, data), 24'h0};
    ring.responses_due++;
    fork
      send_bytes(bytes, 16'h0005, 13, 1'b0);
      begin
        @(negedge ring_clk);
        #5;
        ring_rst_n = 1'b1;
      end
    join
    ring.wait_response(1000, answered, response);
    status = NO_ANSWER;
    read_data = '0;
    if (!answered) begin
      fail("no response to the request at the third edge after a ring reset");
      ring.abandon();
    end else begin
      if (response[79:64] != address) begin
        fail($sformatf("response address %h for a request to %h", response[79:64], address));
      end
      status = response[86:84];
      read_data = response[63:0];
    end
  endtask

  task automatic begin_table();
    shapes.delete();
    queued_records = 0;
  endtask

  task automatic end_table();
    run_operation(DO_BUILD);
  endtask

  task automatic add_beat(input int idle, input logic column_last, input logic record_last, input logic [191:0] data);
    if (beat_total >= ENTRIES - 1) begin
      fail("beat table full");
      return;
    end
    beats[beat_total] = {8'(idle), 6'b0, record_last, column_last, data};
    beat_total++;
  endtask

  // Sixteen samples around a level
  function automatic logic [191:0] beat_data(input int level, input int spread);
    logic [191:0] data;
    int value;
    for (int index = 0; index < 16; index++) begin
      value = level;
      if (spread > 0) begin
        value = level + random_below(2 * spread + 1) - spread;
      end
      if (value < 0) begin
        value = 0;
      end
      if (value > 4095) begin
        value = 4095;
      end
      data[12 * index +: 12] = 12'(value);
    end
    return data;
  endfunction

  // One column, with idle clocks on some beats
  task automatic add_column(input int count, input logic record_last, input int idle_percent);
    int level;
    int spread;
    int idle;
    level = random_below(4096);
    spread = random_below(4) == 0 ? 0 : random_below(700);
    for (int index = 0; index < count; index++) begin
      idle = (idle_percent > 0 && random_below(100) < idle_percent) ? 1 + random_below(4) : 0;
      add_beat(idle, index == count - 1, record_last && index == count - 1, beat_data(level, spread));
    end
  endtask

  function automatic int random_column_beats();
    int choice;
    choice = random_below(10);
    if (choice < 3) begin
      return 1;
    end
    if (choice < 5) begin
      return 16;
    end
    return 1 + random_below(16);
  endfunction

  // A record of random shape
  task automatic build_record(input int columns, input int idle_percent);
    record_first[record_total] = beat_total;
    record_total++;
    for (int index = 0; index < columns; index++) begin
      add_column(random_column_beats(), index == columns - 1, idle_percent);
    end
  endtask

  // A record of given column lengths
  task automatic build_shaped_record(input int first_beats, input int middle_columns, input int middle_beats,
                                     input int last_beats);
    record_first[record_total] = beat_total;
    record_total++;
    if (first_beats > 0) begin
      add_column(first_beats, 1'b0, 0);
    end
    for (int index = 0; index < middle_columns; index++) begin
      add_column(middle_beats, 1'b0, 0);
    end
    add_column(last_beats, 1'b1, 0);
  endtask

  // A record that runs on after its column 1,023 ends without in_rec_last
  task automatic build_cut_record(input int cut_beats, input int tail_columns);
    record_first[record_total] = beat_total;
    record_total++;
    for (int index = 0; index < COLUMNS - 1; index++) begin
      add_column(1, 1'b0, 0);
    end
    add_column(cut_beats, 1'b0, 0);
    for (int index = 0; index < tail_columns; index++) begin
      add_column(2, index == tail_columns - 1, 0);
    end
  endtask

  // A one-beat column, a long column, then one-beat columns to the record's end
  task automatic build_backlog_record(input int long_beats, input int short_columns);
    record_first[record_total] = beat_total;
    record_total++;
    add_column(1, 1'b0, 0);
    add_column(long_beats, 1'b0, 0);
    for (int index = 0; index < short_columns; index++) begin
      add_column(1, index == short_columns - 1, 0);
    end
  endtask

  // Build the table from the queued shapes
  task automatic build_table();
    logic [127:0] shape;
    beat_total = 0;
    record_total = 0;
    while (shapes.size() > 0) begin
      shape = shapes.pop_front();
      case (int'(shape[127:96]))
        0: build_shaped_record(int'(shape[95:64]), int'(shape[63:32]), int'(shape[31:16]), int'(shape[15:0]));
        1: begin
          for (int index = 0; index < int'(shape[95:64]); index++) begin
            build_record(random_below(4) == 0 ? 1 : 1 + random_below(int'(shape[63:32])), int'(shape[31:0]));
          end
        end
        2: build_cut_record(int'(shape[95:64]), int'(shape[63:32]));
        default: build_backlog_record(int'(shape[95:64]), int'(shape[63:32]));
      endcase
    end
    beats[beat_total] = BEAT_END;
  endtask

  // Queue a record of given column lengths
  task automatic add_shaped_record(input int first_beats, input int middle_columns, input int middle_beats, input int last_beats);
    shapes.push_back({32'd0, 32'(first_beats), 32'(middle_columns), 16'(middle_beats), 16'(last_beats)});
    queued_records++;
  endtask

  // Queue records of random shapes
  task automatic add_random_records(input int count, input int max_columns, input int idle_percent);
    shapes.push_back({32'd1, 32'(count), 32'(max_columns), 32'(idle_percent)});
    queued_records += count;
  endtask

  // Queue a record cut at column 1,023, followed by columns of two beats
  task automatic add_cut_record(input int cut_beats, input int tail_columns);
    shapes.push_back({32'd2, 32'(cut_beats), 32'(tail_columns), 32'd0});
    queued_records++;
  endtask

  // Queue a record that ends in a long column and one-beat columns
  task automatic add_backlog_record(input int long_beats, input int short_columns);
    shapes.push_back({32'd3, 32'(long_beats), 32'(short_columns), 32'd0});
    queued_records++;
  endtask

  // Random span word, some columns clear
  function automatic logic [63:0] random_span();
    logic [11:0] above;
    logic [11:0] center_low;
    logic [11:0] center_high;
    logic [11:0] below;
    logic [2:0] enables;
    above = 12'(1500 + random_below(2596));
    below = 12'(random_below(2600));
    center_low = 12'(random_below(4096));
    center_high = 12'(int'(center_low) + random_below(4096 - int'(center_low)));
    enables = 3'(random_below(8));
    if (random_below(5) == 0) begin
      enables = 3'b000;
    end
    return {13'(next_random()), enables, below, center_high, center_low, above};
  endfunction

  task automatic make_spans(input int count);
    for (int column = 0; column < count; column++) begin
      span_words[column] = random_span();
    end
  endtask

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load a case, or report the missing file
  task automatic load_case(input string name, output logic loaded);
    string stem;
    stem = {"tests/cases/", name};
    loaded = file_exists({stem, ".beats.hex"}) && file_exists({stem, ".spans.hex"}) && file_exists({stem, ".results.hex"})
             && file_exists({stem, ".counters.hex"});
    if (!loaded) begin
      fail($sformatf("case %s is missing a file", name));
      return;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      beats[index] = BEAT_END;
      file_results[index] = RESULT_END;
    end
    $readmemh({stem, ".beats.hex"}, beats);
    $readmemh({stem, ".spans.hex"}, span_words);
    $readmemh({stem, ".results.hex"}, file_results);
    $readmemh({stem, ".counters.hex"}, file_counters);

    // Find the end markers
    beat_total = 0;
    while (beat_total < ENTRIES && beats[beat_total] != BEAT_END) begin
      beat_total++;
    end
    file_result_total = 0;
    while (file_result_total < ENTRIES && file_results[file_result_total] != RESULT_END) begin
      file_result_total++;
    end
    if (beat_total >= ENTRIES || file_result_total >= ENTRIES) begin
      fail($sformatf("case %s has no end marker", name));
      loaded = 1'b0;
      return;
    end
    file_result_index = 0;
    file_active = 1'b1;
    $display("mte_tb: case %s, %0d beats, %0d results", name, beat_total, file_result_total);
  endtask

  // Highest column number that the table reaches
  function automatic int table_last_column();
    int columns;
    int most;
    columns = 0;
    most = 1;
    for (int index = 0; index < beat_total; index++) begin
      if (beats[index][193] || beats[index][192]) begin
        columns++;
      end
      if (beats[index][193]) begin
        if (columns > most) begin
          most = columns;
        end
        columns = 0;
      end
    end
    return (most > COLUMNS) ? COLUMNS - 1 : most - 1;
  endfunction

  task automatic check_file_done();
    if (file_result_index != file_result_total) begin
      fail($sformatf("%0d results given, case file has %0d", file_result_index, file_result_total));
    end
  endtask

  // Play one case from the files with the engine idle before and after
  task automatic run_case(input string name, input logic aligned);
    logic loaded;
    int last;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    last = table_last_column();
    load_spans(0, last);
    clear_counters();
    start_engine(aligned);
    $display("mte_tb: playing %s", name);
    play();
    wait_results(40 * beat_total + 4000);
    stop_engine();
    wait_idle();
    check_file_done();
    check_counters(0, (last + 2 > COLUMNS - 1) ? COLUMNS - 1 : last + 2);
    if (last + 2 < COLUMNS - 1) begin
      check_counters(COLUMNS - 1, COLUMNS - 1);
    end
    check_records();
    $display("mte_tb: case %s done, %0d results", name, file_result_index);
    file_active = 1'b0;
  endtask

  task automatic test_workload();
    logic loaded;
    real samples;
    load_case("workload", loaded);
    if (!loaded) begin
      return;
    end
    bring_up();
    load_spans(0, COLUMNS - 1);
    clear_counters();
    start_engine(1'b1);
    $display("mte_tb: playing workload");
    valid_clocks = 0;
    accepted_beats = 0;
    sustained = 1'b1;
    latency_check = 1'b1;
    play();
    wait_results(40 * beat_total + 4000);
    sustained = 1'b0;
    samples = 16.0 * real'(accepted_beats) / real'(valid_clocks);
    stop_engine();
    wait_idle();
    check_file_done();
    check_counters(0, COLUMNS - 1);
    check_records();
    if (isolated_results < 10) begin
      fail($sformatf("only %0d isolated records to measure latency", isolated_results));
    end
    $display("mte_tb: %0d beats in %0d clocks with in_valid high, %0d isolated records", accepted_beats, valid_clocks,
             isolated_results);
    $display("FIGURE samples_per_clock %0.2f", $floor(samples * 100.0) / 100.0);
    $display("FIGURE result_latency_clocks %0d", worst_latency);
  endtask

  task automatic test_random();
    logic loaded;
    int last;
    string name;
    name = $sformatf("random_%0d", seed);
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    bring_up();
    last = table_last_column();
    load_spans(0, last);
    clear_counters();
    start_engine(1'b1);
    stall_percent = 10;
    $display("mte_tb: playing %s with source stalls", name);
    play();
    wait_results(60 * beat_total + 4000);
    stop_engine();
    wait_idle();
    check_file_done();
    check_counters(0, (last + 2 > COLUMNS - 1) ? COLUMNS - 1 : last + 2);
    check_counters(COLUMNS - 1, COLUMNS - 1);
    check_records();
    check_spans(0, last);
  endtask

  task automatic test_cases();
    bring_up();
    run_case("segments", 1'b1);
    run_case("one_beat_last", 1'b0);
    run_case("one_column", 1'b0);
    run_case("overlong", 1'b0);
    run_case("inverted_center", 1'b0);
    check_status(1);
    clear_sticky(4'hF);
    check_status(1);
  endtask

  task automatic test_saturation();
    logic [63:0] all_hit;
    bring_up();
    all_hit = {13'h1ABC, 3'b111, 12'd4095, 12'd4095, 12'd0, 12'd0};
    span_words[0] = all_hit;
    span_words[1] = all_hit;
    load_spans(0, 1);
    clear_counters();

    // Two 16-beat columns a record, 510 records a pass
    begin_table();
    for (int index = 0; index < 510; index++) begin
      add_shaped_record(16, 0, 0, 16);
    end
    end_table();

    // Column 0 stops short of the limit by 15
    start_engine(1'b1);
    $display("mte_tb: 4080 records of two all-hit 16-beat columns");
    play();
    @(posedge clk);
    source_repeats = 7;
    wait_results(300000);
    stop_engine();
    wait_idle();
    check_counters(0, 1);

    // Column 0 passes the limit
    start_engine(1'b0);
    play();
    set_limit(32);
    wait_results(4000);
    stop_engine();
    wait_idle();
    check_counters(0, 1);

    // Column 1 passes the limit
    start_engine(1'b0);
    play();
    set_limit(16 * 32);
    wait_results(20000);
    stop_engine();
    wait_idle();
    check_counters(0, 2);
    check_records();
  endtask

  task automatic test_reset_main();
    logic [2:0] status;
    logic [63:0] value;
    logic [63:0] old_span;
    logic [63:0] new_span;
    bring_up();
    make_spans(64);
    load_spans(0, 63);
    clear_counters();
    begin_table();
    add_random_records(400, 12, 5);
    end_table();
    start_engine(1'b1);
    play();

    // Long reset in mid-traffic, a read in the first ring clock after it
    wait_clocks(1500);
    reset_with_access(20, REGISTER_READ, STATUS, status, value);
    wait_reset_over();
    read_after_reset(STATUS, value);
    check_status(1);
    check_control('0);
    check_records();
    wait_clocks(50);
    check_spans(0, 63);
    check_counters(0, 63);

    // Start without ALIGNED drops the rest of the record
    set_limit(source_index + 2);
    start_engine(1'b0);
    wait_source(400);
    $display("mte_tb: %0d beats dropped after the reset", model.beats_dropped);
    check_status(0);
    set_limit(beat_total);

    // Three-clock reset, source moved to a record start, start with ALIGNED
    wait_clocks(1200);
    reposition_on_reset = 1'b1;
    reset_with_access(3, REGISTER_READ, RECORDS, status, value);
    wait_reset_over();
    reposition_on_reset = 1'b0;
    read_after_reset(RECORDS, value);
    if (value != '0) begin
      fail($sformatf("RECORDS reads %h after a main reset", value));
    end
    start_engine(1'b1);
    wait_clocks(1000);
    @(posedge clk);
    source_pause = 1'b1;
    wait_source(400);
    check_status(0);
    @(posedge clk);
    source_pause = 1'b0;

    // Reset in the middle of a span write
    wait_clocks(500);
    stop_at_boundary();
    old_span = model.spans[7];
    new_span = random_span();
    reset_during_access(1, 30, SPAN_WRITE, 16'd7, new_span, status);
    wait_reset_over();
    read_after_reset(STATUS, value);
    expect_access(SPAN_READ, 16'd7, '0, OK, value);
    if (value != old_span && value != new_span) begin
      fail($sformatf("span 7 reads %h after a reset during its write, neither %h nor %h", value, old_span, new_span));
    end
    if (status == OK && value != new_span) begin
      fail("span write answered OK but not done");
    end
    model.spans[7] = value;
    check_spans(0, 63);
    check_counters(0, 63);

    // Reset in the middle of a counter clear
    reset_during_access(20, 30, COUNTER_CLEAR, 16'h0000, '0, status);
    wait_reset_over();
    read_after_reset(STATUS, value);
    if (status == OK) begin
      model.clear_counts();
    end else begin
      model.loosen_counts();
    end
    check_counters(0, 63);
    check_counters(COLUMNS - 1, COLUMNS - 1);

    // Three-clock reset in the middle of a counter clear
    reset_during_access(30, 3, COUNTER_CLEAR, 16'h0000, '0, status);
    wait_reset_over();
    read_after_reset(STATUS, value);
    if (status == OK) begin
      model.clear_counts();
    end else begin
      model.loosen_counts();
    end
    check_counters(0, 15);

    // Request that reaches the node during a long reset
    @(posedge clk);
    reset_not_before = $realtime;
    reset_request = 200;
    wait (reset_request == 0);
    wait_clocks(60);
    expect_access(REGISTER_READ, ID, '0, RESET, value);
    wait_reset_over();
    read_after_reset(ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end

    // Rest of the traffic
    start_engine(1'b1);
    set_limit(beat_total);
    wait_results(80 * beat_total);
    stop_engine();
    wait_idle();
    check_counters(0, 63);
    check_records();
  endtask

  task automatic test_reset_ring();
    logic [2:0] status;
    logic [63:0] value;
    logic [63:0] old_span;
    logic [63:0] new_span;
    logic answered;
    logic [87:0] response;
    bring_up();
    make_spans(64);
    load_spans(0, 63);
    clear_counters();
    begin_table();
    add_random_records(300, 12, 5);
    end_table();
    start_engine(1'b1);
    play();

    // Ring reset in mid-traffic with the ring idle
    wait_clocks(800);
    $display("mte_tb: ring reset with the ring idle");
    ring_reset_hold(3);
    ring_release_with_access(REGISTER_READ, ID, '0, status, value);
    if (status != OK || value != ID_VALUE) begin
      fail($sformatf("ID read after a ring reset answered %0d with %h", status, value));
    end

    // Ring reset in the middle of a request
    $display("mte_tb: ring reset during a request");
    send_frame(ring.frame(1'b0, REGISTER_READ, node_id, ID, '0), 6, 1'b0);
    ring_reset_hold(2);
    ring_release_with_access(REGISTER_READ, CTRL, '0, status, value);
    if (status != OK || value != 64'h1) begin
      fail($sformatf("CTRL read after a ring reset answered %0d with %h", status, value));
    end

    // Ring reset while the node sends its response
    $display("mte_tb: ring reset during a response");
    ring.responses_due++;
    send_frame(ring.frame(1'b0, REGISTER_READ, node_id, ID, '0), 11, 1'b0);
    while (ring.response_count < 4 && ring.responses.size() == 0) begin
      @(negedge ring_clk);
    end
    ring_reset_hold(4);
    ring_release_with_access(REGISTER_READ, ID, '0, status, value);
    if (status != OK || value != ID_VALUE) begin
      fail($sformatf("ID read after a ring reset answered %0d with %h", status, value));
    end
    ring.expect_silence(40);
    check_control(64'h1);

    // Ring reset during a counter clear, a new access at the third edge
    wait_clocks(300);
    stop_at_boundary();
    check_counters(0, 3);
    $display("mte_tb: ring reset during a counter clear");
    ring.responses_due++;
    send_frame(ring.frame(1'b0, COUNTER_CLEAR, node_id, 16'h0000, '0), 11, 1'b0);
    repeat (40) @(negedge ring_clk);
    ring_reset_hold(3);
    ring_release_with_access(REGISTER_READ, ID, '0, status, value);
    if (status != OK || value != ID_VALUE) begin
      fail($sformatf("ID read after a ring reset during a clear answered %0d with %h", status, value));
    end
    ring.expect_silence(20);
    model.clear_counts();
    check_counters(0, 63);

    // Span write cut before its last byte is not done
    old_span = model.spans[9];
    new_span = random_span();
    send_frame(ring.frame(1'b0, SPAN_WRITE, node_id, 16'd9, new_span), 10, 1'b0);
    ring_reset_hold(2);
    ring_release_with_access(SPAN_READ, 16'd9, '0, status, value);
    if (status != OK || value != old_span) begin
      fail($sformatf("span 9 answered %0d with %h after a write cut before its last byte, expected %h", status, value, old_span));
    end

    // Span write cut after its last byte may be done
    ring.responses_due++;
    send_frame(ring.frame(1'b0, SPAN_WRITE, node_id, 16'd9, new_span), 11, 1'b0);
    ring_reset_hold(2);
    ring_release_with_access(SPAN_READ, 16'd9, '0, status, value);
    if (status != OK || (value != old_span && value != new_span)) begin
      fail($sformatf("span 9 answered %0d with %h after a write cut by a ring reset", status, value));
    end
    model.spans[9] = value;
    ring.expect_silence(20);
    check_spans(0, 63);

    // Rest of the traffic
    start_engine(1'b0);
    set_limit(beat_total);
    wait_clocks(400);
    $display("mte_tb: ring reset during traffic with a register write");
    ring.responses_due++;
    send_frame(ring.frame(1'b0, REGISTER_WRITE, node_id, STATUS, '0), 11, 1'b0);
    ring_reset_hold(1);
    ring_release_with_access(REGISTER_READ, RECORDS, '0, status, value);
    if (status != OK) begin
      fail($sformatf("RECORDS read after a ring reset answered %0d", status));
    end
    ring.expect_silence(20);
    wait_results(80 * beat_total);
    stop_engine();
    wait_idle();
    check_counters(0, 63);
    check_records();
  endtask

  task automatic test_framing();
    logic [63:0] value;
    int reset_record;
    int abort_record;
    int boundary_abort_record;
    int drop_abort_record;
    int stop_record;
    int shaped_first;
    int shaped_last;
    int plain_cut_record;
    int long_cut_record;
    bring_up();
    make_spans(COLUMNS);
    load_spans(0, COLUMNS - 1);
    clear_counters();

    // Table of random, shaped and overlong records
    begin_table();
    add_random_records(8, 10, 0);
    reset_record = queued_records;
    add_shaped_record(4, 2, 8, 6);
    add_random_records(3, 10, 0);
    abort_record = queued_records;
    add_shaped_record(4, 2, 8, 6);
    add_random_records(2, 10, 0);
    drop_abort_record = queued_records;
    add_shaped_record(4, 2, 8, 6);
    add_random_records(3, 10, 0);
    add_shaped_record(16, 3, 16, 16);
    boundary_abort_record = queued_records;
    add_random_records(3, 10, 0);
    stop_record = queued_records;
    add_shaped_record(2, 3, 5, 2);
    add_random_records(2, 10, 0);
    shaped_first = queued_records;
    add_shaped_record(16, 0, 0, 1);
    add_shaped_record(1, 0, 0, 1);
    add_shaped_record(16, 3, 1, 1);
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(0, 0, 0, 2);
    add_shaped_record(0, 0, 0, 16);
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(3, 2, 16, 1);
    add_shaped_record(0, 0, 0, 16);
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(2, 0, 0, 17);
    add_shaped_record(20, 1, 3, 2);
    add_shaped_record(4, 0, 0, 18);
    add_shaped_record(0, 1022, 1, 1);
    add_shaped_record(0, 1023, 1, 1);
    add_shaped_record(0, 1024, 1, 1);
    add_shaped_record(1, 1023, 1, 17);
    shaped_last = queued_records;
    add_shaped_record(0, 1025, 1, 1);
    plain_cut_record = queued_records;
    add_cut_record(1, 3);
    add_random_records(1, 10, 0);
    long_cut_record = queued_records;
    add_cut_record(18, 3);
    add_random_records(8, 10, 0);
    end_table();
    start_engine(1'b1);
    play();

    // Reset inside a column, then a start without ALIGNED
    set_limit(record_first[reset_record] + 6);
    wait_source(4000);
    $display("mte_tb: main reset inside a record");
    @(posedge clk);
    reset_not_before = $realtime;
    reset_request = 10;
    wait_reset_over();
    read_after_reset(STATUS, value);
    set_limit(record_first[reset_record] + 7);
    start_engine(1'b0);
    wait_source(400);
    check_status(0);

    // Abort inside a column with RUN = 1 written
    set_limit(record_first[abort_record] + 7);
    wait_source(4000);
    $display("mte_tb: abort inside a column");
    abort_engine(1'b1);
    check_control('0);
    check_status(-1);
    set_limit(record_first[abort_record + 1]);
    wait_results(4000);
    check_status(1);
    start_engine(1'b0);

    // Abort at a column boundary with RUN = 0, restart during the drop
    set_limit(record_first[drop_abort_record] + 4);
    wait_source(4000);
    $display("mte_tb: abort at a column boundary");
    abort_engine(1'b0);
    check_status(-1);
    set_limit(record_first[drop_abort_record] + 10);
    wait_source(4000);
    check_status(-1);
    start_engine(1'b0);
    check_status(0);
    set_limit(record_first[boundary_abort_record - 1]);
    wait_source(4000);

    // Abort landing while the last record's result is on its way, then again
    $display("mte_tb: repeated abort between records");
    set_limit(record_first[boundary_abort_record]);
    abort_after_last_beat();
    abort_engine(1'b1);
    wait_results(4000);
    check_status(1);
    start_engine(1'b0);

    // Stop with the source paused inside a record
    set_limit(record_first[stop_record] + 3);
    wait_source(4000);
    $display("mte_tb: stop inside a record");
    stop_engine();
    check_status(0);
    expect_access(SPAN_READ, 16'd3, '0, BUSY, value);
    set_limit(record_first[stop_record + 1]);
    wait_results(4000);
    wait_idle();
    clear_sticky(4'hF);
    start_engine(1'b0);

    // Shaped and overlong records with the status bits after each
    $display("mte_tb: one-beat last columns, one-column records, overlong columns and records");
    for (int record = shaped_first; record <= shaped_last; record++) begin
      set_limit(record_first[record + 1]);
      wait_results(8000);
      check_status(0);
      clear_sticky(4'hF);
    end

    // Record cuts at column 1,023 with the source paused, then an abort during the drop
    set_limit(record_first[plain_cut_record]);
    wait_results(20000);
    cut_then_abort(plain_cut_record, 1);
    cut_then_abort(long_cut_record, 18);
    set_limit(beat_total);
    wait_results(20000);
    stop_engine();
    wait_idle();
    check_counters(0, 63);
    check_counters(1000, COLUMNS - 1);
    check_records();
  endtask

  // Counter reads in half clocks and STATUS reads in whole clocks across the counter write-back of the table's record
  task automatic sweep_write_back(input int column, input int first_offset, input int last_offset);
    // Allow a STATUS read and a counter read to find the engine idle a few clocks apart
    localparam real MARGIN = 3.0;
    logic [63:0] value;
    logic [2:0] status;
    real offset;
    real actual;
    real count_offsets [$];
    logic count_done [$];
    real idle_offsets [$];
    logic idle_seen [$];
    real first_done;
    real first_idle;
    $display("mte_tb: counter %0d and STATUS read from %0d to %0d clocks after the last beat", column, first_offset, last_offset);
    for (int half = 2 * first_offset; half <= 2 * last_offset; half++) begin
      offset = real'(half) / 2.0;

      // Counter read, BUSY or the final count
      timed_read(offset, COUNTER_READ, 16'(column), actual, status, value);
      if (status == OK && value != {4'h0, model.high_word(column)}) begin
        fail($sformatf("counter %0d read %0.2f clocks after the last beat gives %s, final count %s", column, actual,
                       hex60(value[59:0]), hex60(model.high_word(column))));
      end else if (status != OK && status != BUSY) begin
        fail($sformatf("counter read %0.2f clocks after the last beat answered %0d", actual, status));
      end
      count_offsets.push_back(actual);
      count_done.push_back(status == OK);

      // STATUS read with RUNNING 0
      if (half % 2 == 0) begin
        timed_read(offset, REGISTER_READ, STATUS, actual, status, value);
        if (status != OK || value[0]) begin
          fail($sformatf("STATUS read %0.2f clocks after the last beat answered %0d with %h", actual, status, value));
        end
        idle_offsets.push_back(actual);
        idle_seen.push_back(status == OK && value[1]);
      end
      if (half % 20 == 0) begin
        $display("mte_tb: offset %0.1f, counter read %s, IDLE %b", offset, count_done[$] ? "done" : "busy", idle_seen[$]);
      end
    end

    // Find the first done read and the first IDLE
    first_done = 1.0e9;
    first_idle = 1.0e9;
    foreach (count_done[index]) begin
      if (count_done[index] && count_offsets[index] < first_done) begin
        first_done = count_offsets[index];
      end
    end
    foreach (idle_seen[index]) begin
      if (idle_seen[index] && idle_offsets[index] < first_idle) begin
        first_idle = idle_offsets[index];
      end
    end
    $display("mte_tb: first counter read done at %0.2f clocks, first IDLE at %0.2f clocks", first_done, first_idle);
    if (count_done[0] || idle_seen[0] || !count_done[$] || !idle_seen[$]) begin
      fail("the sweep does not reach from a busy engine to an idle one");
    end

    // Once done or idle, the engine stays so
    foreach (count_done[index]) begin
      if (!count_done[index] && count_offsets[index] >= first_done + MARGIN) begin
        fail($sformatf("counter read BUSY at %0.2f clocks, after one done at %0.2f", count_offsets[index], first_done));
      end
      if (!count_done[index] && count_offsets[index] >= first_idle + MARGIN) begin
        fail($sformatf("counter read BUSY at %0.2f clocks, after IDLE was seen at %0.2f", count_offsets[index], first_idle));
      end
    end
    foreach (idle_seen[index]) begin
      if (!idle_seen[index] && idle_offsets[index] >= first_idle + MARGIN) begin
        fail($sformatf("IDLE 0 at %0.2f clocks, after IDLE was seen at %0.2f", idle_offsets[index], first_idle));
      end
      if (!idle_seen[index] && idle_offsets[index] >= first_done + MARGIN) begin
        fail($sformatf("IDLE 0 at %0.2f clocks, after a counter read was done at %0.2f", idle_offsets[index], first_done));
      end
    end
  endtask

  // Memory commands around the end of the counter write-back
  task automatic write_back_sweeps();
    logic [63:0] all_hit;
    logic [63:0] clear;
    all_hit = {13'h1ABC, 3'b111, 12'd4095, 12'd4095, 12'd0, 12'd0};

    // Backlog in the even bank, a 16-beat hit column followed by one-beat columns where even ones hit
    for (int column = 0; column <= 40; column++) begin
      clear = random_span();
      clear[50:48] = 3'b000;
      span_words[column] = (column == 1 || (column != 0 && column % 2 == 0)) ? all_hit : clear;
    end
    load_spans(0, 40);
    begin_table();
    add_backlog_record(16, 39);
    end_table();
    sweep_write_back(40, -4, 40);

    // Lone hit column at the record's end, into an idle bank of either parity
    // Its result waits in the bank's FIFO for the bank's read phase with no read-modify-write in flight.
    for (int column = 0; column <= 8; column++) begin
      clear = random_span();
      clear[50:48] = 3'b000;
      span_words[column] = clear;
    end
    for (int column = 7; column <= 8; column++) begin
      span_words[column] = all_hit;
      load_spans(0, 8);
      begin_table();
      add_backlog_record(1, column - 1);
      end_table();
      sweep_write_back(column, -4, 24);
      span_words[column] = clear;
    end
    check_counters(0, 40);
  endtask

  task automatic test_ring();
    logic [63:0] value;
    logic [63:0] words [0:3];
    logic [2:0] status;
    logic answered;
    logic [87:0] response;
    bring_up();

    // Reset values
    $display("mte_tb: register map");
    check_control('0);
    check_status(1);
    check_records();
    check_id();

    // Read-only and unmapped registers
    write_register(RECORDS, '1);
    write_register(ID, '0);
    check_records();
    check_id();
    expect_access(REGISTER_READ, 16'h0004, '0, ERROR, value);
    expect_access(REGISTER_READ, 16'h0100, '0, ERROR, value);
    expect_access(REGISTER_WRITE, 16'hFFFF, '1, ERROR, value);
    expect_access(REGISTER_READ, 16'h8003, '0, ERROR, value);
    expect_access(REGISTER_READ, 16'h0013, '0, ERROR, value);
    expect_access(REGISTER_WRITE, 16'h0400, '1, ERROR, value);
    expect_access(3'd6, 16'h0000, '1, ERROR, value);
    expect_access(3'd7, 16'h0001, '1, ERROR, value);

    // Every span word, written and read back
    make_spans(COLUMNS);
    load_spans(0, COLUMNS - 1);
    check_spans(0, COLUMNS - 1);
    expect_access(SPAN_WRITE, 16'd1024, ~span_words[0], ERROR, value);
    expect_access(SPAN_WRITE, 16'hFFFF, ~span_words[1023], ERROR, value);
    expect_access(SPAN_READ, 16'd1024, '0, ERROR, value);
    expect_access(COUNTER_READ, 16'd1025, '0, ERROR, value);
    expect_access(SPAN_READ, 16'h0800, '0, ERROR, value);
    expect_access(SPAN_WRITE, 16'h8001, '0, ERROR, value);
    expect_access(COUNTER_READ, 16'h4000, '0, ERROR, value);
    check_spans(1, 1);
    check_spans(0, 0);
    check_spans(COLUMNS - 1, COLUMNS - 1);
    expect_access(COUNTER_CLEAR, 16'hFFFF, '0, OK, value);
    model.clear_counts();
    check_counters(0, 3);

    // CTRL fields, RUN with other bits set and no ALIGNED
    @(posedge clk);
    model.start(1'b0);
    ready_low_until_start = 1'b0;
    started_since_reset = 1'b1;
    write_register(CTRL, 64'hFFFF_FFFF_FFFF_FFF9);
    @(posedge clk);
    run_bit = 1'b1;
    drop_confirmed = 1'b1;
    check_control(64'h1);
    check_status(0);

    // Memory commands while running
    expect_access(SPAN_WRITE, 16'd5, ~span_words[5], BUSY, value);
    expect_access(SPAN_READ, 16'd5, '0, BUSY, value);
    expect_access(COUNTER_READ, 16'd5, '0, BUSY, value);
    expect_access(COUNTER_CLEAR, 16'd0, '0, BUSY, value);
    expect_access(3'd6, 16'd0, '0, ERROR, value);
    expect_access(REGISTER_READ, 16'h0008, '0, ERROR, value);

    // Traffic whose first record is dropped
    begin_table();
    add_random_records(40, 20, 5);
    end_table();
    play();
    wait_results(100000);
    check_records();
    write_register(RECORDS, '0);
    check_records();
    check_status(0);
    expect_access(COUNTER_CLEAR, 16'd0, '0, BUSY, value);
    stop_engine();
    wait_idle();
    check_spans(5, 5);
    check_counters(0, 20);

    // Stopped inside a record is not idle
    start_engine(1'b0);
    begin_table();
    add_random_records(4, 6, 0);
    end_table();
    play();
    set_limit(record_first[2] + 1);
    wait_source(4000);
    stop_engine();
    check_status(0);
    expect_access(SPAN_READ, 16'd5, '0, BUSY, value);
    set_limit(record_first[3]);
    wait_results(4000);
    wait_idle();
    check_records();

    // ABORT and ALIGNED read 0, abort leaves the engine stopped
    start_engine(1'b1);
    check_control(64'h1);
    abort_engine(1'b1);
    check_control('0);
    check_status(1);

    // Sticky bits and write one to clear
    $display("mte_tb: STATUS sticky bits");
    begin_table();
    add_shaped_record(3, 0, 0, 17);
    add_shaped_record(0, 1025, 1, 1);
    add_random_records(3, 6, 0);
    end_table();
    start_engine(1'b0);
    play();
    set_limit(record_first[4] + 2);
    wait_source(8000);
    abort_engine(1'b1);
    set_limit(beat_total);
    wait_results(8000);
    check_status(1);
    write_register(STATUS, 64'h0000_0000_0000_0007);
    check_status(1);
    clear_sticky(4'b0010);
    check_status(1);
    write_register(STATUS, '0);
    check_status(1);
    clear_sticky(4'b0101);
    check_status(1);
    clear_sticky(4'b1000);
    check_status(1);

    // Frames of other nodes, requests and responses
    $display("mte_tb: forwarding");
    send_frame(ring.frame(1'b0, REGISTER_READ, OTHER_NODE, ID, 64'h0123_4567_89AB_CDEF), 11, 1'b0);
    ring.gap_percent = 30;
    send_frame(ring.frame(1'b0, SPAN_WRITE, 4'hF, 16'h0005, 64'hFEDC_BA98_7654_3210), 11, 1'b1);
    send_frame(ring.frame(1'b1, OK, OTHER_NODE, STATUS, 64'h5555_AAAA_5555_AAAA), 11, 1'b1);
    send_frame(ring.frame(1'b1, ERROR, node_id, CTRL, 64'h1), 11, 1'b1);
    send_frame(ring.frame(1'b0, REGISTER_WRITE, 4'h0, CTRL, 64'h1), 5, 1'b1);

    // Requests to the nodes whose numbers differ from this one in one bit
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      send_frame(ring.frame(1'b0, REGISTER_WRITE, node_id ^ (4'b0001 << bit_index), CTRL, 64'h1), 11, 1'b0);
    end
    check_id();
    check_control('0);
    ring.gap_percent = 0;
    check_spans(5, 5);

    // Own request abandoned by a new start of frame
    send_frame(ring.frame(1'b0, REGISTER_WRITE, node_id, CTRL, 64'h1), 7, 1'b0);
    check_id();
    check_control('0);

    // Bytes that arrive during a response are dropped
    ring.responses_due++;
    send_frame(ring.frame(1'b0, REGISTER_READ, node_id, ID, '0), 11, 1'b0);
    while (ring.response_count < 2 && ring.responses.size() == 0) begin
      @(negedge ring_clk);
    end
    send_frame(ring.frame(1'b0, REGISTER_READ, OTHER_NODE, ID, '0), 4, 1'b0);
    ring.wait_response(200, answered, response);
    if (!answered || response[63:0] != ID_VALUE) begin
      fail("ID read with bytes arriving during its response went wrong");
    end
    send_frame(ring.frame(1'b0, REGISTER_READ, OTHER_NODE, STATUS, '0), 11, 1'b0);

    // Request during a counter clear is dropped
    $display("mte_tb: request while the node handles a counter clear");
    ring.responses_due++;
    send_frame(ring.frame(1'b0, COUNTER_CLEAR, node_id, 16'h0000, '0), 11, 1'b0);
    repeat (20) @(negedge ring_clk);
    send_frame(ring.frame(1'b0, REGISTER_WRITE, node_id, CTRL, 64'h1), 11, 1'b0);
    ring.wait_response(1000, answered, response);
    if (!answered || response[86:84] != OK || response[79:64] != 16'h0000) begin
      fail($sformatf("counter clear answered %0d %h", answered, response));
    end
    model.clear_counts();
    ring.expect_silence(200);
    check_control('0);
    check_counters(0, 20);
    check_records();
    write_back_sweeps();
    check_records();
  endtask

  // Hand a request to the RTL wrapper and wait until it is served
  task automatic request_rtl(input int kind);
    int waited;
    rtl_request = kind;
    waited = 0;
    while (rtl_request != 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (rtl_request != 0) begin
      fail($sformatf("request %0d not served; test %s runs only in the RTL bench wrapper", kind, test_name));
      rtl_request = 0;
    end
  endtask

  // Wait until the source has been held off for some clocks in a row
  task automatic wait_held_off(input int clocks, input int timeout);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < clocks && waited < timeout) begin
      @(negedge clk);
      held = (in_valid && !in_ready) ? held + 1 : 0;
      waited++;
    end
    if (held < clocks) begin
      fail($sformatf("in_ready never stayed low for %0d clocks with a beat offered", clocks));
    end else begin
      $display("mte_tb: source held off for %0d clocks at beat %0d", clocks, source_index);
    end
  endtask

  // Set the node number of the ring master and the strap of the design
  task automatic set_node(input logic [3:0] number, input logic [3:0] strap);
    ring_reset_hold(3);
    node_id = number;
    node_strap = strap;
    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic test_nodes();
    logic [63:0] value;
    logic [3:0] number;
    int flip;
    if (!$value$plusargs("node_flip=%d", flip)) begin
      flip = 0;
    end
    bring_up();
    make_spans(16);
    load_spans(0, 15);
    clear_counters();
    begin_table();
    add_random_records(250, 10, 10);
    end_table();
    start_engine(1'b1);
    play();

    // Every node number once, several bits changing at each step
    for (int step = 0; step < 16; step++) begin
      number = 4'(7 * step + 3);
      set_node(number, number ^ 4'(flip));
      $display("mte_tb: node number %0d", number);
      check_id();
      check_control(64'h1);
      expect_access(SPAN_READ, 16'(number), '0, BUSY, value);

      // Requests for the numbers one bit away, which would stop or abort the engine
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        send_frame(ring.frame(1'b0, REGISTER_WRITE, number ^ (4'b0001 << bit_index), CTRL, 64'(bit_index[0] ? 2 : 0)),
                   11, 1'b0);
      end

      // Responses with this number and another pass through
      send_frame(ring.frame(1'b1, OK, number, CTRL, 64'h0), 11, 1'b0);
      send_frame(ring.frame(1'b1, BUSY, number + 4'd1, STATUS, 64'h2), 11, 1'b0);
      check_control(64'h1);
    end

    // Traffic finishes under the last number
    wait_results(80 * beat_total);
    stop_engine();
    wait_idle();
    check_counters(0, 15);
    check_records();
    check_spans(0, 15);
  endtask

  task automatic test_backpressure();
    logic [63:0] all_hit;
    int long_record;
    bring_up();
    all_hit = {13'h0F0F, 3'b111, 12'd4095, 12'd4095, 12'd0, 12'd0};
    for (int column = 0; column < 64; column++) begin
      span_words[column] = all_hit;
    end
    load_spans(0, 63);
    clear_counters();

    // Long hit columns that keep the refetch busy while one-beat hit columns queue behind them
    begin_table();
    add_backlog_record(16, 62);
    add_shaped_record(16, 1, 16, 16);
    add_backlog_record(16, 62);
    for (int index = 0; index < 12; index++) begin
      add_shaped_record(16, 0, 0, 1);
    end
    add_shaped_record(16, 30, 1, 1);
    add_backlog_record(15, 62);
    for (int index = 0; index < 40; index++) begin
      add_shaped_record(0, 0, 0, 16);
    end
    long_record = queued_records;
    add_shaped_record(16, 61, 16, 16);
    add_backlog_record(16, 62);
    end_table();

    // Sustained traffic up to the long record
    start_engine(1'b1);
    $display("mte_tb: %0d beats of hit columns with no idle clock", record_first[long_record]);
    sustained = 1'b1;
    play();
    set_limit(record_first[long_record]);
    wait_results(8 * beat_total + 4000);

    // Stop while the long record streams, which must still be taken whole
    set_limit(record_first[long_record + 1]);
    wait_clocks(20);
    $display("mte_tb: stop inside a record of %0d hit beats", record_first[long_record + 1] - record_first[long_record]);
    stop_engine();
    wait_results(8 * beat_total + 4000);
    sustained = 1'b0;
    check_status(-1);
    wait_idle();

    // The rest after a restart
    start_engine(1'b0);
    sustained = 1'b1;
    set_limit(beat_total);
    wait_results(8 * beat_total + 4000);
    sustained = 1'b0;
    stop_engine();
    wait_idle();
    check_counters(0, 63);
    check_records();
  endtask

  // Refetch held by the RTL wrapper, so that the queue and the buffer fill
  task automatic stall_run(input string what);
    request_rtl(RTL_STALL);
    ready_rule_check = 1'b1;
    $display("mte_tb: refetch stalled, %s", what);
    play();
    wait_held_off(200, 20000);
    request_rtl(RTL_RESUME);
    $display("mte_tb: refetch released");
    wait_results(40 * beat_total + 4000);
    ready_rule_check = 1'b0;
    stop_engine();
    wait_idle();
    check_counters(0, 63);
    check_records();
  endtask

  task automatic test_stall();
    logic [63:0] all_hit;
    logic [63:0] clear;
    bring_up();
    all_hit = {13'h0F0F, 3'b111, 12'd4095, 12'd4095, 12'd0, 12'd0};

    // Column 1 hits and waits while clear 16-beat columns fill the sample buffer
    for (int column = 0; column < 64; column++) begin
      clear = random_span();
      clear[50:48] = 3'b000;
      span_words[column] = (column == 1) ? all_hit : clear;
    end
    load_spans(0, 63);
    clear_counters();
    begin_table();
    add_shaped_record(1, 40, 16, 1);
    add_shaped_record(2, 3, 16, 1);
    add_random_records(4, 8, 0);
    end_table();
    start_engine(1'b1);
    stall_run("clear columns fill the sample buffer behind column 1");

    // Every column hits, one-beat columns fill the queue
    for (int column = 0; column < 64; column++) begin
      span_words[column] = all_hit;
    end
    load_spans(0, 63);
    begin_table();
    add_shaped_record(1, 60, 1, 1);
    add_backlog_record(16, 40);
    add_random_records(4, 8, 0);
    end_table();
    start_engine(1'b0);
    stall_run("one-beat hit columns fill the refetch queue");
  endtask

  // RECORDS preset near 2^32 by the RTL wrapper, then records that pass and fail
  task automatic test_wrap();
    logic [63:0] all_hit;
    logic [63:0] clear;
    logic [63:0] value;
    logic [63:0] previous;
    logic given_wrapped;
    logic failed_wrapped;
    bring_up();
    all_hit = {13'h0F0F, 3'b111, 12'd4095, 12'd4095, 12'd0, 12'd0};
    clear = random_span();
    clear[50:48] = 3'b000;
    span_words[0] = clear;
    span_words[1] = all_hit;
    load_spans(0, 1);
    clear_counters();

    // One-column records pass, two-column records fail
    begin_table();
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(3, 0, 0, 2);
    add_shaped_record(0, 0, 0, 4);
    add_shaped_record(1, 0, 0, 1);
    add_shaped_record(2, 0, 0, 1);
    add_shaped_record(0, 0, 0, 16);
    add_shaped_record(16, 0, 0, 1);
    add_shaped_record(0, 0, 0, 1);
    add_shaped_record(1, 0, 0, 3);
    add_shaped_record(0, 0, 0, 2);
    end_table();
    start_engine(1'b1);
    preset_given = 32'hFFFF_FFFD;
    preset_failed = 32'hFFFF_FFFF;
    request_rtl(RTL_PRESET_RECORDS);
    check_records();
    play();
    previous = {preset_failed, preset_given};
    given_wrapped = 1'b0;
    failed_wrapped = 1'b0;
    for (int record = 0; record < record_total; record++) begin
      set_limit((record + 1 < record_total) ? record_first[record + 1] : beat_total);
      wait_results(4000);
      read_register(RECORDS, value);
      $display("mte_tb: after record %0d RECORDS given %08h failed %08h", record, value[31:0], value[63:32]);
      check_records();
      given_wrapped |= value[31:0] < previous[31:0];
      failed_wrapped |= value[63:32] < previous[63:32];
      previous = value;
    end
    if (!given_wrapped || !failed_wrapped) begin
      fail($sformatf("RECORDS did not wrap in both fields, given %b failed %b", given_wrapped, failed_wrapped));
    end
    stop_engine();
    wait_idle();
    check_counters(0, 1);
  endtask

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    ring.random_state = 32'h1234_5678 ^ 32'(seed);
    case (test_name)
      "random", "reset_ring", "wrap": watchdog_us = 1500;
      "reset_main", "saturation": watchdog_us = 3000;
      "framing": watchdog_us = 5000;
      default: watchdog_us = 7000;
    endcase
    $display("mte_tb: test %s seed %0d", test_name, seed);
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "cases": test_cases();
      "saturation": test_saturation();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "framing": test_framing();
      "ring": test_ring();
      "nodes": test_nodes();
      "backpressure": test_backpressure();
      "stall": test_stall();
      "wrap": test_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clocks(20);
    $display("mte_tb: %0d results checked, %0d ring bytes forwarded", results_seen, ring.forwarded);
    finish_run();
  end

endmodule
