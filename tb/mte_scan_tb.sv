// Scan shift testbench

`timescale 1ns / 1ps

module mte_scan_tb;

    // Chain table from the flow
    `include "mte_scan_chains.svh"

    // Shift at 25 MHz
    localparam realtime PERIOD = 40.0;
    localparam int REPORT_LIMIT = 4;

    logic                    clk;
    logic                    ring_clk;
    logic [CHAIN_COUNT-1:0]  main_scan_in = '0;
    logic [CHAIN_COUNT-1:0]  ring_scan_in = '0;
    logic [CHAIN_COUNT-1:0]  scan_in;
    logic [CHAIN_COUNT-1:0]  scan_out;
    logic [SHIFT_CYCLES-1:0] pattern [CHAIN_COUNT];
    int                      compared [CHAIN_COUNT];
    int                      mismatches [CHAIN_COUNT];
    int                      unknowns [CHAIN_COUNT];
    int                      flop_errors [CHAIN_COUNT];
    int                      first_wrong_position [CHAIN_COUNT];
    int                      failed_chains;
    bit                      pattern_ready = 1'b0;
    bit                      main_done = 1'b0;
    bit                      ring_done = 1'b0;

    mte dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .in_valid       (1'b0),
        .in_data        (192'd0),
        .in_col_last    (1'b0),
        .in_rec_last    (1'b0),
        .in_ready       (),
        .res_valid      (),
        .res_pass       (),
        .res_error      (),
        .res_above      (),
        .res_center     (),
        .res_below      (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_sof    (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_sof   (),
        .ring_out_data  (),
        .ring_node_id   (4'd0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run both clocks at 25 MHz
    // The ring clock starts a quarter period late, so that the two domains
    // never share an edge.
    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(PERIOD / 4);
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Merge the two domains' chain inputs
    always_comb begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain] = chain_on_ring(chain) ? ring_scan_in[chain] : main_scan_in[chain];
        end
    end

    // Step a xorshift generator
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Compare every flop of a chain with the bit shifted into it
    task automatic check_flops(input int chain, input int cycle);
        int flop;
        int delay;
        for (int position = 0; position < chain_length(chain); position++) begin
            flop = chain_first(chain) + position;
            delay = flop_delay[flop];
            if (cycle >= delay && flop_values[flop] !== pattern[chain][cycle - delay]) begin
                flop_errors[chain]++;
                if (position < first_wrong_position[chain]) begin
                    first_wrong_position[chain] = position;
                end
                if (flop_errors[chain] <= REPORT_LIMIT) begin
                    $display("scan shift: chain %0d flop %0d holds %b at cycle %0d, expected %b",
                             chain, position, flop_values[flop], cycle, pattern[chain][cycle - delay]);
                end
            end
        end
    endtask

    // Compare a chain output with its input one chain delay earlier
    task automatic check_output(input int chain, input int cycle);
        int   delay;
        logic expected;
        delay = chain_delay(chain);
        if (cycle >= delay) begin
            expected = pattern[chain][cycle - delay];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
                unknowns[chain]++;
            end else if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
            end
            if (scan_out[chain] !== expected && unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
                $display("scan shift: scan_out[%0d] is %b at cycle %0d, expected %b",
                         chain, scan_out[chain], cycle, expected);
            end
        end
    endtask

    // Shift every chain of one clock domain
    task automatic shift_domain(input bit ring);
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin

            // Wait for the domain's rising edge
            if (ring) begin
                @(posedge ring_clk);
            end else begin
                @(posedge clk);
            end

            // Drive the next bit an eighth of a period after the edge
            #(PERIOD / 8);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (chain_on_ring(chain) && ring) begin
                    ring_scan_in[chain] = pattern[chain][cycle];
                end
                if (!chain_on_ring(chain) && !ring) begin
                    main_scan_in[chain] = pattern[chain][cycle];
                end
            end

            // Sample just ahead of the next rising edge
            #(PERIOD * 3 / 4);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (chain_on_ring(chain) == ring) begin
                    check_output(chain, cycle);
                    check_flops(chain, cycle);
                end
            end

            // Report progress
            if (!ring && (cycle % 200 == 199 || cycle == SHIFT_CYCLES - 1)) begin
                $display("scan shift: %0d of %0d shift cycles done", cycle + 1, SHIFT_CYCLES);
            end
        end
    endtask

    // Shift the main-clock chains
    initial begin
        wait (pattern_ready);
        shift_domain(1'b0);
        main_done = 1'b1;
    end

    // Shift the ring-clock chain
    initial begin
        wait (pattern_ready);
        shift_domain(1'b1);
        ring_done = 1'b1;
    end

    // Stop a hung simulation
    initial begin
        #(PERIOD * (SHIFT_CYCLES + 16));
        $display("SCAN SHIFT FAIL");
        $fatal(1, "scan shift: timed out");
    end

    initial begin
        logic [31:0] state;
        int          seed;

        // Fill every chain's pattern from the seed
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = 32'h9e37_79b9 ^ seed;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
                state = next_random(state);
                pattern[chain][bit_index] = state[16];
            end
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            flop_errors[chain] = 0;
            first_wrong_position[chain] = chain_length(chain);
        end
        $display("scan shift: %0d chains, %0d shift cycles at 25 MHz, seed %0d",
                 CHAIN_COUNT, SHIFT_CYCLES, seed);

        // Shift both domains at once
        pattern_ready = 1'b1;
        wait (main_done && ring_done);

        // Report each chain
        failed_chains = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (mismatches[chain] == 0 && unknowns[chain] == 0 && flop_errors[chain] == 0
                && compared[chain] > 0) begin
                $display("chain %0d %0s length %0d delay %0d compared %0d mismatches 0 unknown 0 flop_errors 0 PASS",
                         chain, chain_on_ring(chain) ? "ring_clk" : "clk", chain_length(chain),
                         chain_delay(chain), compared[chain]);
            end else begin
                failed_chains++;
                $display("chain %0d %0s length %0d delay %0d compared %0d mismatches %0d unknown %0d flop_errors %0d first_wrong_flop %0d FAIL",
                         chain, chain_on_ring(chain) ? "ring_clk" : "clk", chain_length(chain),
                         chain_delay(chain), compared[chain], mismatches[chain], unknowns[chain],
                         flop_errors[chain], first_wrong_position[chain]);
            end
        end

        // Give the verdict
        if (failed_chains > 0) begin
            $display("SCAN SHIFT FAIL");
            $fatal(1, "scan shift: %0d chains failed", failed_chains);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
