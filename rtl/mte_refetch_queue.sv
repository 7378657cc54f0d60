// Refetch queue

module mte_refetch_queue #(
    parameter int QUEUE_DEPTH = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push_valid,
    input  logic [9:0]  push_column,
    input  logic [8:0]  push_addr,
    input  logic [4:0]  push_beats,
    input  logic [50:0] push_span,
    input  logic [11:0] push_prev,
    input  logic        push_prev_valid,
    input  logic [11:0] push_next,
    input  logic        push_next_valid,
    input  logic        push_hit,
    input  logic        push_rec_last,
    input  logic        push_error,
    input  logic        pop,
    output logic        head_valid,
    output logic [9:0]  head_column,
    output logic [8:0]  head_addr,
    output logic [4:0]  head_beats,
    output logic [50:0] head_span,
    output logic [11:0] head_prev,
    output logic        head_prev_valid,
    output logic [11:0] head_next,
    output logic        head_next_valid,
    output logic        head_hit,
    output logic        head_rec_last,
    output logic        head_error,
    output logic        queue_almost_full
);

    localparam int ENTRY_WIDTH = 104;
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH);
    localparam logic [COUNT_WIDTH-1:0] ALMOST_FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH - 6);

    logic [ENTRY_WIDTH-1:0]                  push_entry;
    logic [ENTRY_WIDTH-1:0]                  head_entry;
    logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
    logic [QUEUE_DEPTH-1:0]                  write_select;
    logic [QUEUE_DEPTH-1:0]                  read_select;
    logic [COUNT_WIDTH-1:0]                  count;
    logic [COUNT_WIDTH-1:0]                  count_next;

    // Pack entry
    assign push_entry = {push_column, push_addr, push_beats, push_span,
                         push_prev, push_prev_valid, push_next, push_next_valid,
                         push_hit, push_rec_last, push_error};

    // Write entries
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : entry
        logic                   write_enable;
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] data;

        assign write_enable = push_valid & write_select[index];

        mte_clock_gate gate (
            .clk       (clk),
            .enable    (write_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= push_entry;
        end

        assign entries[index] = data;
    end

    // Select head entry
    // The pointers are one-hot, so the head is an AND-OR of the entries and
    // stays shallow ahead of the refetch's pop decision.
    always_comb begin
        head_entry = '0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            head_entry = head_entry | (entries[index] & {ENTRY_WIDTH{read_select[index]}});
        end
    end

    assign {head_column, head_addr, head_beats, head_span,
            head_prev, head_prev_valid, head_next, head_next_valid,
            head_hit, head_rec_last, head_error} = head_entry;

    // Rotate pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= QUEUE_DEPTH'(1);
            read_select <= QUEUE_DEPTH'(1);
        end else begin
            if (push_valid) begin
                write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
            end
        end
    end

    // Count entries
    always_comb begin
        count_next = count;
        if (push_valid && !pop) begin
            count_next = count + 1'b1;
        end else if (pop && !push_valid) begin
            count_next = count - 1'b1;
        end
    end

    // Register flags from next count
    // Both flags come from the next count, so they are exact in the cycle
    // after a push or a pop. A push into a full queue is legal in a clock that
    // also pops, because the head is read before the edge that overwrites it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            head_valid <= 1'b0;
            queue_almost_full <= 1'b0;
        end else begin
            assert ((push_valid && !pop && count == FULL_COUNT) !== 1'b1);
            assert ((pop && count == '0) !== 1'b1);
            count <= count_next;
            head_valid <= (count_next != '0);
            queue_almost_full <= (count_next >= ALMOST_FULL_COUNT);
        end
    end

endmodule
