// Mask-test reference model
`timescale 1ns/1ps

module mte_tb_model;

  localparam int COLUMNS = 1024;
  localparam int COUNT_LIMIT = 1048575;

  // The counter write-back trails a record's result, so a main reset may cut it.
  // A record's counts are taken as certain only 64 clocks after its result.
  localparam int COMMIT_DELAY = 64;

  // A record begun after 40 idle clocks with no result outstanding is isolated
  localparam int ISOLATION_CLOCKS = 40;

  localparam int DROP_NONE = 0;
  localparam int DROP_RESET = 1;
  localparam int DROP_ABORT = 2;
  localparam int DROP_RECORD = 3;

  typedef struct packed {
    logic        error;
    logic        pass;
    logic [59:0] totals;
    int          number;
    longint      last_cycle;
    logic        isolated;
  } result_t;

  typedef struct packed {
    int          number;
    int          column;
    logic [59:0] hits;
  } update_t;

  typedef struct packed {
    int     number;
    longint cycle;
  } given_t;

  // Memories as the engine holds them
  logic [63:0] spans [0:COLUMNS-1];
  int low_count [0:COLUMNS-1][0:2];
  int high_count [0:COLUMNS-1][0:2];

  // Framing state
  int drop_state = DROP_NONE;
  logic reset_drop_begun = 1'b0;
  logic record_open = 1'b0;
  int column = 0;
  int column_beats = 0;
  logic column_cutting = 1'b0;
  logic record_error = 1'b0;
  logic previous_valid = 1'b0;
  logic [11:0] previous_sample = 12'h000;
  logic [63:0] column_span = '0;
  logic [59:0] column_hits = '0;
  logic pending_valid = 1'b0;
  int pending_column = 0;
  logic [63:0] pending_span = '0;
  logic [59:0] pending_hits = '0;
  logic [59:0] record_totals = '0;
  logic record_isolated = 1'b0;
  int record_number = 0;
  longint last_accept_cycle = -1000;
  longint beats_dropped = 0;

  // Status as the registers show it
  logic reset_dropped = 1'b0;
  logic abort_cut = 1'b0;
  logic column_cut = 1'b0;
  logic record_cut = 1'b0;
  int unsigned records_given = 0;
  int unsigned records_failed = 0;

  // Expect RECORDS to stop at 2^32-1 instead of wrapping, which the wrap test must reject
  logic records_saturate = 1'b0;

  result_t expected [$];
  update_t updates [$];
  given_t given [$];

  // Clear every count
  task automatic clear_counts();
    for (int index = 0; index < COLUMNS; index++) begin
      for (int region = 0; region < 3; region++) begin
        low_count[index][region] = 0;
        high_count[index][region] = 0;
      end
    end
    updates.delete();
    given.delete();
  endtask

  // Make every count uncertain down to zero
  task automatic loosen_counts();
    for (int index = 0; index < COLUMNS; index++) begin
      for (int region = 0; region < 3; region++) begin
        low_count[index][region] = 0;
      end
    end
  endtask

  // Region hits of one segment, above in bit 2
  function automatic logic [2:0] segment_hits(input logic [11:0] first, input logic [11:0] second, input logic [63:0] span);
    logic [11:0] low;
    logic [11:0] high;
    logic [2:0] hits;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    hits[2] = span[48] && (high >= span[11:0]);
    hits[1] = span[49] && (high >= span[23:12]) && (low <= span[35:24]);
    hits[0] = span[50] && (low <= span[47:36]);
    return hits;
  endfunction

  // Add hits to a count triple
  function automatic logic [59:0] add_hits(input logic [59:0] counts, input logic [2:0] hits);
    return {counts[59:40] + 20'(hits[2]), counts[39:20] + 20'(hits[1]), counts[19:0] + 20'(hits[0])};
  endfunction

  // Add two count triples
  function automatic logic [59:0] add_counts(input logic [59:0] first, input logic [59:0] second);
    return {first[59:40] + second[59:40], first[39:20] + second[39:20], first[19:0] + second[19:0]};
  endfunction

  // Finish one column of the open record
  task automatic finish_column(input int number, input logic [59:0] hits);
    update_t update;
    record_totals = add_counts(record_totals, hits);
    high_count[number][0] += int'(hits[59:40]);
    high_count[number][1] += int'(hits[39:20]);
    high_count[number][2] += int'(hits[19:0]);
    update.number = record_number;
    update.column = number;
    update.hits = hits;
    updates.push_back(update);
  endtask

  // Queue the open record's result
  task automatic finish_record(input longint cycle);
    result_t entry;
    entry.error = record_error;
    entry.pass = !record_error && (record_totals == '0);
    entry.totals = record_totals;
    entry.number = record_number;
    entry.last_cycle = cycle;
    entry.isolated = record_isolated;
    expected.push_back(entry);
    record_open = 1'b0;
    pending_valid = 1'b0;
    column_cutting = 1'b0;
  endtask

  // Close a column that is not the record's last
  task automatic close_column(input longint cycle);
    if (column == COLUMNS - 1) begin
      record_error = 1'b1;
      record_cut = 1'b1;
      finish_column(column, column_hits);
      finish_record(cycle);
      drop_state = DROP_RECORD;
    end else begin
      pending_valid = 1'b1;
      pending_column = column;
      pending_span = column_span;
      pending_hits = column_hits;
      column++;
      column_beats = 0;
      column_cutting = 1'b0;
    end
  endtask

  // Take one accepted beat
  task automatic accept_beat(input logic [191:0] data, input logic column_last, input logic record_last, input longint cycle);
    logic [11:0] sample;
    logic quiet_before;
    quiet_before = (cycle - last_accept_cycle) >= ISOLATION_CLOCKS;
    last_accept_cycle = cycle;

    // Drop through the record end
    if (drop_state != DROP_NONE) begin
      beats_dropped++;
      if (drop_state == DROP_RESET) begin
        reset_dropped = 1'b1;
        reset_drop_begun = 1'b1;
      end
      if (record_last) begin
        drop_state = DROP_NONE;
      end
      return;
    end

    // Open a record
    if (!record_open) begin
      record_open = 1'b1;
      record_number++;
      record_error = 1'b0;
      record_totals = '0;
      record_isolated = quiet_before && (expected.size() == 0);
      column = 0;
      column_beats = 0;
      column_cutting = 1'b0;
      previous_valid = 1'b0;
      pending_valid = 1'b0;
    end

    // Rest of an overlong column
    if (column_cutting) begin
      if (record_last) begin
        finish_column(column, column_hits);
        finish_record(cycle);
      end else if (column_last) begin
        close_column(cycle);
      end
      return;
    end

    // Start a column
    if (column_beats == 0) begin
      column_span = spans[column];
      column_hits = '0;
    end

    // Test the segment that ends on each sample
    for (int index = 0; index < 16; index++) begin
      sample = data[12 * index +: 12];
      if (pending_valid) begin
        pending_hits = add_hits(pending_hits, segment_hits(previous_sample, sample, pending_span));
        finish_column(pending_column, pending_hits);
        pending_valid = 1'b0;
      end
      if (previous_valid) begin
        column_hits = add_hits(column_hits, segment_hits(previous_sample, sample, column_span));
      end else begin
        column_hits = add_hits(column_hits, segment_hits(sample, sample, column_span));
      end
      previous_sample = sample;
      previous_valid = 1'b1;
    end
    column_beats++;

    // End the column or cut it
    if (record_last) begin
      finish_column(column, column_hits);
      finish_record(cycle);
    end else if (column_last) begin
      close_column(cycle);
    end else if (column_beats == 16) begin
      column_cutting = 1'b1;
      record_error = 1'b1;
      column_cut = 1'b1;
    end
  endtask

  // Abort the record in progress
  task automatic abort(input longint cycle);
    if (!record_open) begin
      return;
    end
    record_error = 1'b1;
    abort_cut = 1'b1;
    record_isolated = 1'b0;
    if (pending_valid) begin
      finish_column(pending_column, pending_hits);
      pending_valid = 1'b0;
    end else begin
      finish_column(column, column_hits);
    end
    finish_record(cycle);
    drop_state = DROP_ABORT;
  endtask

  // Main reset at the fourth edge
  task automatic main_reset();
    record_open = 1'b0;
    pending_valid = 1'b0;
    column_cutting = 1'b0;
    expected.delete();
    updates.delete();
    given.delete();
    drop_state = DROP_RESET;
    reset_drop_begun = 1'b0;
    reset_dropped = 1'b0;
    abort_cut = 1'b0;
    column_cut = 1'b0;
    record_cut = 1'b0;
    records_given = 0;
    records_failed = 0;
  endtask

  // Start command
  task automatic start(input logic aligned);
    if (aligned && drop_state == DROP_RESET && !reset_drop_begun) begin
      drop_state = DROP_NONE;
    end
  endtask

  // Take the next expected result as given
  task automatic take_result(input longint cycle, output logic [61:0] word, output int number, output longint last_cycle,
                             output logic isolated);
    result_t entry;
    given_t done;
    entry = expected.pop_front();
    word = {entry.error, entry.pass, entry.totals};
    number = entry.number;
    last_cycle = entry.last_cycle;
    isolated = entry.isolated;
    if (!(records_saturate && records_given == '1)) begin
      records_given++;
    end
    if (!entry.pass && !(records_saturate && records_failed == '1)) begin
      records_failed++;
    end
    done.number = entry.number;
    done.cycle = cycle;
    given.push_back(done);
  endtask

  // Count updates of records given long enough ago
  task automatic commit(input longint cycle);
    int number;
    update_t update;
    while (given.size() > 0 && given[0].cycle + COMMIT_DELAY <= cycle) begin
      number = given[0].number;
      void'(given.pop_front());
      while (updates.size() > 0 && updates[0].number <= number) begin
        update = updates.pop_front();
        low_count[update.column][0] += int'(update.hits[59:40]);
        low_count[update.column][1] += int'(update.hits[39:20]);
        low_count[update.column][2] += int'(update.hits[19:0]);
      end
    end
  endtask

  // Saturate three counts into a counter word
  function automatic logic [59:0] saturated(input int above, input int center, input int below);
    int values [0:2];
    logic [59:0] word;
    values[0] = above;
    values[1] = center;
    values[2] = below;
    for (int region = 0; region < 3; region++) begin
      if (values[region] > COUNT_LIMIT) begin
        values[region] = COUNT_LIMIT;
      end
    end
    word = {20'(values[0]), 20'(values[1]), 20'(values[2])};
    return word;
  endfunction

  // Low and high bounds of a counter word
  function automatic logic [59:0] low_word(input int number);
    return saturated(low_count[number][0], low_count[number][1], low_count[number][2]);
  endfunction

  function automatic logic [59:0] high_word(input int number);
    return saturated(high_count[number][0], high_count[number][1], high_count[number][2]);
  endfunction

  // Counter word within its bounds
  function automatic logic count_fits(input int number, input logic [59:0] word);
    logic [59:0] low;
    logic [59:0] high;
    logic fits;
    low = low_word(number);
    high = high_word(number);
    fits = 1'b1;
    for (int region = 0; region < 3; region++) begin
      if (word[20 * region +: 20] < low[20 * region +: 20] || word[20 * region +: 20] > high[20 * region +: 20]) begin
        fits = 1'b0;
      end
    end
    return fits;
  endfunction

  // Input drops beats now
  function automatic logic dropping();
    return drop_state != DROP_NONE;
  endfunction

  // Sticky bits 11 to 8 of STATUS
  function automatic logic [3:0] sticky();
    return {record_cut, column_cut, abort_cut, reset_dropped};
  endfunction

  // Clear sticky bits by mask
  task automatic clear_sticky(input logic [3:0] mask);
    if (mask[0]) begin
      reset_dropped = 1'b0;
    end
    if (mask[1]) begin
      abort_cut = 1'b0;
    end
    if (mask[2]) begin
      column_cut = 1'b0;
    end
    if (mask[3]) begin
      record_cut = 1'b0;
    end
  endtask

endmodule
