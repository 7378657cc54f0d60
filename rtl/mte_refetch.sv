// Refetch and segment test

module mte_refetch #(
    parameter int QUEUE_DEPTH = 24
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push_valid,
    input  logic [9:0]   push_column,
    input  logic [8:0]   push_addr,
    input  logic [4:0]   push_beats,
    input  logic [50:0]  push_span,
    input  logic [11:0]  push_prev,
    input  logic         push_prev_valid,
    input  logic [11:0]  push_next,
    input  logic         push_next_valid,
    input  logic         push_hit,
    input  logic         push_rec_last,
    input  logic         push_error,
    output logic         queue_almost_full,
    output logic         held_valid,
    output logic [8:0]   held_addr,
    output logic         read_en,
    output logic [8:0]   read_addr,
    input  logic [191:0] read_data,
    input  logic         even_freed,
    input  logic         odd_freed,
    output logic         col_valid,
    output logic [9:0]   col_column,
    output logic [8:0]   col_above,
    output logic [8:0]   col_center,
    output logic [8:0]   col_below,
    output logic         col_hit,
    output logic         col_rec_last,
    output logic         col_error,
    output logic         refetch_idle
);

    localparam int CONTEXT_WIDTH = 77;
    localparam int TAG_WIDTH = 12;
    localparam logic [3:0] CREDITS = 4'd8;

    // Beat stages after the read request
    // Stage 0 presents the request, and the buffer returns the beat in stage 3.
    localparam int READ_DATA_STAGE = 3;
    localparam int TRANSPORT_STAGE = 4;
    localparam int HITS_STAGE = 5;
    localparam int LAST_STAGE = 6;

    logic                     head_valid;
    logic [9:0]               head_column;
    logic [8:0]               head_addr;
    logic [4:0]               head_beats;
    logic [50:0]              head_span;
    logic [11:0]              head_prev;
    logic                     head_prev_valid;
    logic [11:0]              head_next;
    logic                     head_next_valid;
    logic                     head_hit;
    logic                     head_rec_last;
    logic                     head_error;
    logic                     head_charged;
    logic                     bank_credit;
    logic                     pop;
    logic                     issue_valid;
    logic                     issue_hit;
    logic                     issue_first;
    logic                     issue_last;
    logic [3:0]               issue_remaining;
    logic                     issue_clk;
    logic [CONTEXT_WIDTH-1:0] issue_context;
    logic [TAG_WIDTH-1:0]     issue_tag;
    logic                     read_next;
    logic [8:0]               read_addr_next;
    logic [3:0]               even_credits;
    logic [3:0]               odd_credits;
    logic                     spend_even;
    logic                     spend_odd;
    logic [CONTEXT_WIDTH-1:0] stage_context [0:TRANSPORT_STAGE];
    logic [TAG_WIDTH-1:0]     stage_tag [0:LAST_STAGE];
    logic [LAST_STAGE:1]      stage_valid;
    logic [LAST_STAGE:1]      stage_hit;
    logic [LAST_STAGE:1]      stage_first;
    logic [LAST_STAGE:1]      stage_last;
    logic                     transport_clk;
    logic [191:0]             transport_data;
    logic [15:0][11:0]        samples;
    logic [50:0]              test_span;
    logic                     test_prev_valid;
    logic [11:0]              test_prev;
    logic                     test_next_valid;
    logic [11:0]              test_next;
    logic [11:0]              carry_sample;
    logic [11:0]              first_start;
    logic [16:0][11:0]        segment_start;
    logic [16:0][11:0]        segment_end;
    logic [16:0]              segment_tested;
    logic [16:0]              tester_above;
    logic [16:0]              tester_center;
    logic [16:0]              tester_below;
    logic                     hits_clk;
    logic [16:0]              hits_above;
    logic [16:0]              hits_center;
    logic [16:0]              hits_below;
    logic [4:0]               popcount_above;
    logic [4:0]               popcount_center;
    logic [4:0]               popcount_below;
    logic                     counts_clk;
    logic [4:0]               count_above;
    logic [4:0]               count_center;
    logic [4:0]               count_below;
    logic                     sums_clk;
    logic                     column_end;
    logic                     result_clk;

    // Queue
    mte_refetch_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .push_valid        (push_valid),
        .push_column       (push_column),
        .push_addr         (push_addr),
        .push_beats        (push_beats),
        .push_span         (push_span),
        .push_prev         (push_prev),
        .push_prev_valid   (push_prev_valid),
        .push_next         (push_next),
        .push_next_valid   (push_next_valid),
        .push_hit          (push_hit),
        .push_rec_last     (push_rec_last),
        .push_error        (push_error),
        .pop               (pop),
        .head_valid        (head_valid),
        .head_column       (head_column),
        .head_addr         (head_addr),
        .head_beats        (head_beats),
        .head_span         (head_span),
        .head_prev         (head_prev),
        .head_prev_valid   (head_prev_valid),
        .head_next         (head_next),
        .head_next_valid   (head_next_valid),
        .head_hit          (head_hit),
        .head_rec_last     (head_rec_last),
        .head_error        (head_error),
        .queue_almost_full (queue_almost_full)
    );

    // Check credit of head column
    // Column 0 and clear columns never reach a bank result FIFO, so they pass
    // without a credit.
    assign head_charged = head_hit & (head_column != 10'd0);
    assign bank_credit = head_column[0] ? (odd_credits != 4'd0) : (even_credits != 4'd0);

    // Pop on the last read of the current column
    assign pop = head_valid & (~issue_valid | issue_last) & (~head_charged | bank_credit);

    // Issue one beat a clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_hit <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_remaining <= 4'd0;
        end else if (pop) begin
            issue_valid <= 1'b1;
            issue_hit <= head_hit;
            issue_first <= 1'b1;
            issue_last <= ~head_hit | (head_beats == 5'd1);
            issue_remaining <= 4'(head_beats - 5'd1);
        end else if (issue_valid && !issue_last) begin
            issue_first <= 1'b0;
            issue_last <= (issue_remaining == 4'd1);
            issue_remaining <= issue_remaining - 4'd1;
        end else begin
            issue_valid <= 1'b0;
        end
    end

    // Hold popped column
    mte_clock_gate issue_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        issue_context <= {head_span, head_prev_valid, head_prev, head_next_valid, head_next};
        issue_tag <= {head_column, head_rec_last, head_error};
    end

    assign stage_context[0] = issue_context;
    assign stage_tag[0] = issue_tag;

    // Form next read request
    assign read_next = pop ? head_hit : (issue_valid & ~issue_last);
    assign read_addr_next = pop ? head_addr : read_addr + 9'd1;

    // Register read request
    // Addresses wrap at the end of the sample buffer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_addr <= 9'd0;
        end else begin
            read_en <= read_next;
            if (read_next) begin
                read_addr <= read_addr_next;
            end
        end
    end

    // Track oldest needed beat
    // A clear column reads nothing, but its address is held for the clock or
    // two before it is popped. That only delays the buffer's release.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_addr <= 9'd0;
        end else begin
            held_valid <= read_next | head_valid | push_valid;
            if (read_next) begin
                held_addr <= read_addr_next;
            end else if (head_valid) begin
                held_addr <= head_addr;
            end else begin
                held_addr <= push_addr;
            end
        end
    end

    // Spend and return credits
    // A bank never returns more credits than it was given.
    assign spend_even = pop & head_charged & ~head_column[0];
    assign spend_odd = pop & head_charged & head_column[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_credits <= CREDITS;
            odd_credits <= CREDITS;
        end else begin
            assert ((even_freed && even_credits == CREDITS) !== 1'b1);
            assert ((odd_freed && odd_credits == CREDITS) !== 1'b1);
            if (spend_even && !even_freed) begin
                even_credits <= even_credits - 4'd1;
            end else if (even_freed && !spend_even) begin
                even_credits <= even_credits + 4'd1;
            end
            if (spend_odd && !odd_freed) begin
                odd_credits <= odd_credits - 4'd1;
            end else if (odd_freed && !spend_odd) begin
                odd_credits <= odd_credits + 4'd1;
            end
        end
    end

    // Shift beat flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_hit <= '0;
            stage_first <= '0;
            stage_last <= '0;
        end else begin
            stage_valid <= {stage_valid[LAST_STAGE-1:1], issue_valid};
            stage_hit <= {stage_hit[LAST_STAGE-1:1], issue_hit};
            stage_first <= {stage_first[LAST_STAGE-1:1], issue_first};
            stage_last <= {stage_last[LAST_STAGE-1:1], issue_last};
        end
    end

    // Shift column context and tag
    // Beats of a column are contiguous, so a stage loads them only with a
    // column's first beat and keeps them for the rest.
    for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : shift
        logic                 load;
        logic                 stage_clk;
        logic [TAG_WIDTH-1:0] tag;

        if (stage == 1) begin : from_issue
            assign load = issue_valid & issue_first;
        end else begin : from_stage
            assign load = stage_valid[stage-1] & stage_first[stage-1];
        end

        mte_clock_gate gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            tag <= stage_tag[stage-1];
        end

        assign stage_tag[stage] = tag;

        if (stage <= TRANSPORT_STAGE) begin : with_context
            logic [CONTEXT_WIDTH-1:0] test_context;

            always_ff @(posedge stage_clk) begin
                test_context <= stage_context[stage-1];
            end

            assign stage_context[stage] = test_context;
        end
    end

    // Transport read data
    // The capture flops sit beside the macros at the far west, so the beat
    // crosses the die in a stage of its own before any logic.
    mte_clock_gate transport_gate (
        .clk       (clk),
        .enable    (stage_valid[READ_DATA_STAGE] & stage_hit[READ_DATA_STAGE]),
        .scan_en   (scan_en),
        .gated_clk (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        transport_data <= read_data;
    end

    // Unpack beat and context
    assign samples = transport_data;
    assign {test_span, test_prev_valid, test_prev, test_next_valid, test_next} = stage_context[TRANSPORT_STAGE];

    // Choose start of segment 0
    // Without a previous sample the record's first segment is the point at
    // sample 0.
    assign first_start = !stage_first[TRANSPORT_STAGE] ? carry_sample :
                         test_prev_valid ? test_prev : samples[0];

    // Form the 17 segments
    assign segment_start = {samples, first_start};
    assign segment_end = {test_next, samples};
    assign segment_tested[15:0] = {16{stage_hit[TRANSPORT_STAGE]}};
    assign segment_tested[16] = stage_hit[TRANSPORT_STAGE] & stage_last[TRANSPORT_STAGE] & test_next_valid;

    // Test segments
    for (genvar segment = 0; segment < 17; segment++) begin : tester
        mte_segment_tester segment_tester (
            .u             (segment_start[segment]),
            .v             (segment_end[segment]),
            .tested        (segment_tested[segment]),
            .above_edge    (test_span[11:0]),
            .center_low    (test_span[23:12]),
            .center_high   (test_span[35:24]),
            .below_edge    (test_span[47:36]),
            .above_enable  (test_span[48]),
            .center_enable (test_span[49]),
            .below_enable  (test_span[50]),
            .hit_above     (tester_above[segment]),
            .hit_center    (tester_center[segment]),
            .hit_below     (tester_below[segment])
        );
    end

    // Register hits and last sample
    mte_clock_gate hits_gate (
        .clk       (clk),
        .enable    (stage_valid[TRANSPORT_STAGE]),
        .scan_en   (scan_en),
        .gated_clk (hits_clk)
    );

    always_ff @(posedge hits_clk) begin
        hits_above <= tester_above;
        hits_center <= tester_center;
        hits_below <= tester_below;
        carry_sample <= samples[15];
    end

    // Count hits per region
    mte_popcount #(
        .WIDTH (17)
    ) above_popcount (
        .bits  (hits_above),
        .count (popcount_above)
    );

    mte_popcount #(
        .WIDTH (17)
    ) center_popcount (
        .bits  (hits_center),
        .count (popcount_center)
    );

    mte_popcount #(
        .WIDTH (17)
    ) below_popcount (
        .bits  (hits_below),
        .count (popcount_below)
    );

    mte_clock_gate counts_gate (
        .clk       (clk),
        .enable    (stage_valid[HITS_STAGE]),
        .scan_en   (scan_en),
        .gated_clk (counts_clk)
    );

    always_ff @(posedge counts_clk) begin
        count_above <= popcount_above;
        count_center <= popcount_center;
        count_below <= popcount_below;
    end

    // Accumulate column sums
    // The sum outputs double as accumulators and are only meaningful with
    // col_valid.
    mte_clock_gate sums_gate (
        .clk       (clk),
        .enable    (stage_valid[LAST_STAGE]),
        .scan_en   (scan_en),
        .gated_clk (sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
            col_above <= 9'd0;
            col_center <= 9'd0;
            col_below <= 9'd0;
        end else if (stage_first[LAST_STAGE]) begin
            col_above <= {4'd0, count_above};
            col_center <= {4'd0, count_center};
            col_below <= {4'd0, count_below};
        end else begin
            col_above <= col_above + {4'd0, count_above};
            col_center <= col_center + {4'd0, count_center};
            col_below <= col_below + {4'd0, count_below};
        end
    end

    // Give column result
    assign column_end = stage_valid[LAST_STAGE] & stage_last[LAST_STAGE];

    mte_clock_gate result_gate (
        .clk       (clk),
        .enable    (column_end),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            col_column <= 10'd0;
            col_rec_last <= 1'b0;
            col_error <= 1'b0;
            col_hit <= 1'b0;
        end else begin
            {col_column, col_rec_last, col_error} <= stage_tag[LAST_STAGE];
            col_hit <= stage_hit[LAST_STAGE];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_valid <= 1'b0;
        end else begin
            col_valid <= column_end;
        end
    end

    // Report idle
    // Idle rises one clock after the last column result, so the counters have
    // taken it before the engine counts as idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refetch_idle <= 1'b1;
        end else begin
            refetch_idle <= ~push_valid & ~head_valid & ~issue_valid & ~(|stage_valid) & ~col_valid;
        end
    end

endmodule
