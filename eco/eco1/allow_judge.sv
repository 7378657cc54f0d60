// ECO 1 record judgement

// This part is mapped for speed, since it ends at the result flip-flop in
// the same cycle as the result unit's own sum.
module mte_eco1_judge (
    input  logic        col_valid,
    input  logic        col_rec_last,
    input  logic        col_error,
    input  logic [8:0]  col_above,
    input  logic [8:0]  col_center,
    input  logic [8:0]  col_below,
    input  logic [19:0] total_above,
    input  logic [19:0] total_center,
    input  logic [19:0] total_below,
    input  logic [59:0] allow,
    input  logic        pass,
    output logic        pass_next
);

    logic within_above;
    logic within_center;
    logic within_below;

    // Judge the record against the allowance
    assign within_above = mte_eco1_within(total_above, col_above, allow[19:0]);
    assign within_center = mte_eco1_within(total_center, col_center, allow[39:20]);
    assign within_below = mte_eco1_within(total_below, col_below, allow[59:40]);
    assign pass_next = (col_valid && col_rec_last) ? (within_above && within_center && within_below && !col_error) : pass;

    // Compare a record sum with its field from the registered terms
    // The result unit's 20-bit sum of the total and the last column already
    // takes most of the cycle, so the sum is not compared itself. The test
    // (total + column) mod 2^20 <= field is made from the total and the field,
    // which come straight from flip-flops, and the 9-bit column. With the
    // difference field - total mod 2^20 and its borrow, the sum is within the
    // field when the field is at least the total and the column at most the
    // difference. Where the sum wraps (the column exceeds 2^20 - 1 - total),
    // either of the two is enough. A record's totals never wrap, but the test
    // is exact for every total, as equivalence needs.
    function automatic logic mte_eco1_within(input logic [19:0] total, input logic [8:0] column, input logic [19:0] field);
        logic [20:0] difference;
        logic field_covers;
        logic column_fits;
        logic wraps;
        difference = {1'b0, field} + {1'b0, ~total} + 21'd1;
        field_covers = difference[20];
        column_fits = difference[19:9] != 11'd0 || column <= difference[8:0];
        wraps = total[19:9] == 11'h7FF && column > ~total[8:0];
        return wraps ? (field_covers || column_fits) : (field_covers && column_fits);
    endfunction

endmodule
