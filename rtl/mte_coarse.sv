// Coarse compare and queue push

module mte_coarse (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] fetch_data,
    input  logic        stage_first,
    input  logic        done_valid,
    input  logic        done_live,
    input  logic        done_env_valid,
    input  logic [11:0] done_env_min,
    input  logic [11:0] done_env_max,
    input  logic        done_point_valid,
    input  logic [11:0] done_point_min,
    input  logic [11:0] done_point_max,
    input  logic [9:0]  done_column,
    input  logic [8:0]  done_addr,
    input  logic [4:0]  done_beats,
    input  logic [11:0] done_prev,
    input  logic        done_prev_valid,
    input  logic [11:0] done_next,
    input  logic        done_next_valid,
    input  logic        done_rec_last,
    input  logic        done_error,
    input  logic        tail_valid,
    input  logic [11:0] tail_prev,
    input  logic [11:0] tail_point_min,
    input  logic [11:0] tail_point_max,
    input  logic [9:0]  tail_column,
    input  logic [8:0]  tail_addr,
    input  logic        tail_error,
    input  logic        minmax_idle,
    output logic        push_valid,
    output logic [9:0]  push_column,
    output logic [8:0]  push_addr,
    output logic [4:0]  push_beats,
    output logic [50:0] push_span,
    output logic [11:0] push_prev,
    output logic        push_prev_valid,
    output logic [11:0] push_next,
    output logic        push_next_valid,
    output logic        push_hit,
    output logic        push_rec_last,
    output logic        push_error,
    output logic [8:0]  decided_addr,
    output logic        front_idle
);

    localparam int ENTRY_WIDTH = 104;

    logic [50:0]            held_span;
    logic [50:0]            live_span;
    logic [50:0]            done_span;
    logic                   done_hit;
    logic                   tail_hit;
    logic [ENTRY_WIDTH-1:0] done_entry;
    logic [ENTRY_WIDTH-1:0] tail_entry;
    logic [ENTRY_WIDTH-1:0] hold_entry;
    logic                   hold_valid;
    logic [ENTRY_WIDTH-1:0] leave_entry;
    logic                   leave_valid;
    logic [ENTRY_WIDTH-1:0] hold_entry_next;
    logic                   hold_valid_next;
    logic [ENTRY_WIDTH-1:0] push_entry;
    logic [9:0]             leave_column;
    logic [8:0]             leave_addr;
    logic [4:0]             leave_beats;
    logic [50:0]            leave_span;
    logic [11:0]            leave_prev;
    logic                   leave_prev_valid;
    logic [11:0]            leave_next;
    logic                   leave_next_valid;
    logic                   leave_hit;
    logic                   leave_rec_last;
    logic                   leave_error;

    // Test one range against the span edges
    // Bit 0 is above, bit 1 center low, bit 2 center high, bit 3 below.
    function automatic logic [3:0] range_flags(
        input logic [11:0] low,
        input logic [11:0] high,
        input logic [50:0] span
    );
        range_flags[0] = (high >= span[11:0]);
        range_flags[1] = (high >= span[23:12]);
        range_flags[2] = (low <= span[35:24]);
        range_flags[3] = (low <= span[47:36]);
    endfunction

    // Combine range flags with region enables
    function automatic logic region_hit(input logic [3:0] flags, input logic [50:0] span);
        region_hit = (span[48] & flags[0])
                   | (span[49] & flags[1] & flags[2])
                   | (span[50] & flags[3]);
    endfunction

    // Hold span of the column in progress
    // The span of the next column is fetched while the previous one is
    // still open, so a column that completes on the next column's first beat
    // is tested against this copy.
    assign live_span = fetch_data[50:0];

    always_ff @(posedge clk) begin
        if (stage_first) begin
            held_span <= live_span;
        end
    end

    // Test first completion
    assign done_span = done_live ? live_span : held_span;
    assign done_hit = region_hit(({4{done_env_valid}} & range_flags(done_env_min, done_env_max, done_span))
                               | ({4{done_point_valid}} & range_flags(done_point_min, done_point_max, done_span)),
                                 done_span);

    // Test second completion
    assign tail_hit = region_hit(range_flags(tail_prev, tail_prev, live_span)
                               | range_flags(tail_point_min, tail_point_max, live_span),
                                 live_span);

    // Pack completions in queue order
    assign done_entry = {done_column, done_addr, done_beats, done_span,
                         done_prev, done_prev_valid, done_next, done_next_valid,
                         done_hit, done_rec_last, done_error};
    assign tail_entry = {tail_column, tail_addr, 5'd1, live_span,
                         tail_prev, 1'b1, 12'd0, 1'b0,
                         tail_hit, 1'b1, tail_error};

    // Order completions through holding register
    // A held column leaves first. Only a one-column record can complete
    // while a column is held, so one holding entry is enough.
    always_comb begin
        if (hold_valid) begin
            leave_valid = 1'b1;
            leave_entry = hold_entry;
            hold_valid_next = done_valid;
            hold_entry_next = done_entry;
        end else begin
            leave_valid = done_valid;
            leave_entry = done_entry;
            hold_valid_next = tail_valid;
            hold_entry_next = tail_entry;
        end
    end

    assign {leave_column, leave_addr, leave_beats, leave_span,
            leave_prev, leave_prev_valid, leave_next, leave_next_valid,
            leave_hit, leave_rec_last, leave_error} = leave_entry;

    // Register holding entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        hold_entry <= hold_entry_next;
    end

    // Push hit columns and every last column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= leave_valid & (leave_hit | leave_rec_last);
        end
    end

    always_ff @(posedge clk) begin
        push_entry <= leave_entry;
    end

    assign {push_column, push_addr, push_beats, push_span,
            push_prev, push_prev_valid, push_next, push_next_valid,
            push_hit, push_rec_last, push_error} = push_entry;

    // Advance decided pointer past leaving columns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_addr <= '0;
        end else if (leave_valid) begin
            decided_addr <= leave_addr + {4'd0, leave_beats};
        end
    end

    // Register idle flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_idle <= 1'b1;
        end else begin
            front_idle <= minmax_idle & ~hold_valid & ~push_valid;
        end
    end

    // Check holding register never overflows
    // Registers and the reset synchronizer may start at any value, so the
    // check waits for the first reset, which sets reset_seen. The flag and
    // the check are left out of synthesis, whose netlist would otherwise
    // change with the extra variable.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert ((hold_valid && tail_valid) !== 1'b1);
        end
    end
`endif

endmodule
