// Four-state reset check

`timescale 1ns/1ps

module mte_fourstate_tb;

    logic         clk;
    logic         rst_n;
    logic         in_valid;
    logic [191:0] in_data;
    logic         in_col_last;
    logic         in_rec_last;
    logic         in_ready;
    logic         res_valid;
    logic         res_pass;
    logic         res_error;
    logic [19:0]  res_above;
    logic [19:0]  res_center;
    logic [19:0]  res_below;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic         ring_in_sof;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_sof;
    logic [7:0]   ring_out_data;
    logic [9:0]   scan_out;
    int           unknown_count;
    int           checked_cycles;

    mte dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_col_last    (in_col_last),
        .in_rec_last    (in_rec_last),
        .in_ready       (in_ready),
        .res_valid      (res_valid),
        .res_pass       (res_pass),
        .res_error      (res_error),
        .res_above      (res_above),
        .res_center     (res_center),
        .res_below      (res_below),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (4'd3),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (10'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    initial begin
        clk = 1'b0;
        forever #4.2665 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.1;
        forever #20.0 ring_clk = ~ring_clk;
    end

    // Count an unknown control output
    task automatic check_outputs;
        if (in_ready !== 1'b0 && in_ready !== 1'b1) unknown_count++;
        if (res_valid !== 1'b0 && res_valid !== 1'b1) unknown_count++;
        if (res_pass !== 1'b0 && res_pass !== 1'b1) unknown_count++;
        if (res_error !== 1'b0 && res_error !== 1'b1) unknown_count++;
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) unknown_count++;
        if (ring_out_sof !== 1'b0 && ring_out_sof !== 1'b1) unknown_count++;
        checked_cycles++;
    endtask

    initial begin
        unknown_count = 0;
        checked_cycles = 0;
        in_valid = 1'b0;
        in_data = '0;
        in_col_last = 1'b0;
        in_rec_last = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = 8'd0;

        // Apply both resets unless told not to
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        if (!$test$plusargs("no_reset")) begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
        end
        $display("fourstate: resets applied, holding 10 ring clocks");
        repeat (10) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Check every clock for 200 main clocks after release
        $display("fourstate: checking control outputs after reset");
        repeat (200) begin
            @(negedge clk);
            check_outputs();
        end

        if (unknown_count == 0) begin
            $display("fourstate: %0d cycles, no unknown control output", checked_cycles);
            $display("FOURSTATE PASS");
        end else begin
            $display("fourstate: %0d unknown control output samples in %0d cycles", unknown_count, checked_cycles);
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
