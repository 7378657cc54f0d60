// Record results

module mte_result (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        col_valid,
    input  logic [8:0]  col_above,
    input  logic [8:0]  col_center,
    input  logic [8:0]  col_below,
    input  logic        col_rec_last,
    input  logic        col_error,
    output logic        res_valid,
    output logic        res_pass,
    output logic        res_error,
    output logic [19:0] res_above,
    output logic [19:0] res_center,
    output logic [19:0] res_below,
    output logic [31:0] records_given,
    output logic [31:0] records_failed
);

    logic [19:0] total_above;
    logic [19:0] total_center;
    logic [19:0] total_below;
    logic        record_violated;
    logic [19:0] sum_above;
    logic [19:0] sum_center;
    logic [19:0] sum_below;
    logic        column_clear;
    logic        record_end;

    // Add column to record totals
    // The totals need no saturation because a record has at most 1,024
    // columns of at most 511 violations per region, which fits 20 bits.
    assign sum_above = total_above + {11'd0, col_above};
    assign sum_center = total_center + {11'd0, col_center};
    assign sum_below = total_below + {11'd0, col_below};

    // Detect clear column
    assign column_clear = (col_above == 9'd0) && (col_center == 9'd0) && (col_below == 9'd0);

    // Mark last column of record
    assign record_end = col_valid & col_rec_last;

    // Accumulate open record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_above <= 20'd0;
            total_center <= 20'd0;
            total_below <= 20'd0;
            record_violated <= 1'b0;
        end else if (record_end) begin
            total_above <= 20'd0;
            total_center <= 20'd0;
            total_below <= 20'd0;
            record_violated <= 1'b0;
        end else if (col_valid) begin
            total_above <= sum_above;
            total_center <= sum_center;
            total_below <= sum_below;
            record_violated <= record_violated | ~column_clear;
        end
    end

    // Register result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_pass <= 1'b0;
            res_error <= 1'b0;
            res_above <= 20'd0;
            res_center <= 20'd0;
            res_below <= 20'd0;
        end else begin
            res_valid <= record_end;
            if (record_end) begin
                res_pass <= ~record_violated & column_clear & ~col_error;
                res_error <= col_error;
                res_above <= sum_above;
                res_center <= sum_center;
                res_below <= sum_below;
            end
        end
    end

    // Count records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_given <= 32'd0;
            records_failed <= 32'd0;
        end else if (res_valid) begin
            records_given <= records_given + 32'd1;
            if (!res_pass) begin
                records_failed <= records_failed + 32'd1;
            end
        end
    end

endmodule
