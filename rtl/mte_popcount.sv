// Population count

module mte_popcount #(
    parameter int WIDTH = 17
) (
    input  logic [WIDTH-1:0]             bits,
    output logic [$clog2(WIDTH + 1)-1:0] count
);

    localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

    // Add every bit
    always_comb begin
        count = '0;
        for (int index = 0; index < WIDTH; index++) begin
            count = count + COUNT_WIDTH'(bits[index]);
        end
    end

endmodule
