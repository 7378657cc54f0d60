// Scan clock gate model

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    // Latch the enable while the clock is low
    // Yosys builds no model from the statetable of this cell, so the shift
    // simulation takes this one in place of the Liberty function.
    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    // Pass the clock while enabled
    assign GCLK = CLK & enable_latched;

endmodule
