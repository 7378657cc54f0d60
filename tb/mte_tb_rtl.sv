// RTL testbench wrapper
`timescale 1ns/1ps

module mte_tb_rtl;

  mte_tb bench ();

  // Levels at which in_ready must fall
  int queue_level = 18;
  int buffer_level = 464;
  int queue_depth = 24;

  // Occupancy of the refetch queue and the sample buffer
  int queue_entries;
  int buffer_beats;
  int queue_before;
  int buffer_before [0:1];
  int history_clocks = 0;
  int worst_queue = 0;
  int worst_buffer = 0;
  longint held_off_clocks = 0;
  logic legal_traffic = 1'b1;
  logic stalled = 1'b0;
  int stall_at_beat = -1;
  int rule_errors = 0;

  task automatic complain(input string message);
    bench.errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    void'($value$plusargs("queue_level=%d", queue_level));
    void'($value$plusargs("buffer_level=%d", buffer_level));
    if ($test$plusargs("records_saturate")) begin
      bench.model.records_saturate = 1'b1;
      $display("mte_tb_rtl: expecting RECORDS to saturate");
    end
  end

  // Serve the bench's requests between clock edges
  initial begin
    forever begin
      @(negedge bench.clk);
      case (bench.rtl_request)
        bench.RTL_PRESET_RECORDS: begin
          if (bench.res_valid) begin
            complain("RECORDS preset while a result is given");
          end
          force bench.dut.u_result.records_given = bench.preset_given;
          force bench.dut.u_result.records_failed = bench.preset_failed;
          #1;
          release bench.dut.u_result.records_given;
          release bench.dut.u_result.records_failed;
          bench.model.records_given = bench.preset_given;
          bench.model.records_failed = bench.preset_failed;
          $display("mte_tb_rtl: RECORDS preset to %08h given, %08h failed", bench.preset_given, bench.preset_failed);
          bench.rtl_request = 0;
        end
        bench.RTL_STALL: begin
          force bench.dut.u_refetch.pop = 1'b0;
          legal_traffic = 1'b0;
          stalled = 1'b1;
          bench.rtl_request = 0;
        end
        bench.RTL_RESUME: begin
          release bench.dut.u_refetch.pop;
          bench.rtl_request = 0;
        end
        default: ;
      endcase
    end
  end

  // Stall the refetch for a while at a given beat, which sustained traffic must notice
  initial begin
    void'($value$plusargs("stall_at_beat=%d", stall_at_beat));
    if (stall_at_beat >= 0) begin
      wait (bench.accepted_beats >= stall_at_beat);
      @(negedge bench.clk);
      $display("mte_tb_rtl: refetch stalled for 300 clocks at beat %0d", stall_at_beat);
      force bench.dut.u_refetch.pop = 1'b0;
      legal_traffic = 1'b0;
      stalled = 1'b1;
      repeat (300) @(negedge bench.clk);
      release bench.dut.u_refetch.pop;
    end
  end

  // Count beats offered and not taken at each edge
  always @(posedge bench.clk) begin
    if (bench.port_checks && !bench.main_in_reset && bench.in_valid && !bench.in_ready) begin
      held_off_clocks++;
    end
  end

  // Watch occupancy and in_ready
  // The queue's flag follows its count by one edge and in_ready the flag by
  // one more, while the buffer's flag is registered from the count of beats
  // in use one edge later again.
  always @(negedge bench.clk) begin
    queue_entries = int'(bench.dut.u_refetch.queue.count);
    buffer_beats = int'(bench.dut.u_input.beats_in_use);
    if (!bench.port_checks || bench.main_in_reset || !bench.rst_n) begin
      history_clocks = 0;
    end else begin
      if (queue_entries > worst_queue) begin
        worst_queue = queue_entries;
      end
      if (buffer_beats > worst_buffer) begin
        worst_buffer = buffer_beats;
      end

      // Legal traffic stays below both levels
      if (legal_traffic && (queue_entries >= queue_level || buffer_beats >= buffer_level)) begin
        complain($sformatf("legal traffic filled the queue to %0d entries and the buffer to %0d beats",
                           queue_entries, buffer_beats));
        legal_traffic = 1'b0;
      end

      // Nothing overflows
      if (queue_entries > queue_depth) begin
        complain($sformatf("refetch queue holds %0d entries", queue_entries));
      end
      if (buffer_beats > buffer_level + 16) begin
        complain($sformatf("sample buffer holds %0d beats, past its level of %0d", buffer_beats, buffer_level));
      end

      // in_ready follows the two levels while the engine runs with no drop
      if (bench.ready_rule_check && history_clocks >= 3) begin
        if (bench.in_ready != !(queue_before >= queue_level || buffer_before[1] >= buffer_level)) begin
          rule_errors++;
          if (rule_errors <= 5) begin
            complain($sformatf("in_ready %b with %0d queue entries a clock ago and %0d beats in use two clocks ago",
                               bench.in_ready, queue_before, buffer_before[1]));
          end
        end
      end
      history_clocks++;
    end
    queue_before = queue_entries;
    buffer_before[1] = buffer_before[0];
    buffer_before[0] = buffer_beats;
  end

  final begin
    $display("mte_tb_rtl: worst queue %0d of %0d entries, worst buffer %0d of %0d beats, %0d clocks held off",
             worst_queue, queue_level, worst_buffer, buffer_level, held_off_clocks);
    if (stalled) begin
      $display("mte_tb_rtl: the refetch was stalled");
    end
  end

endmodule
