// Reset synchronizer

module mte_reset_sync #(
    parameter bit SYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic test_mode,
    input  logic raw_rst_n,
    output logic mem_rst_n,
    output logic rst_n
);

    logic synced_mem_rst_n;
    logic synced_rst_n;

    if (SYNC_ASSERT) begin : gen_sync_assert

        logic [3:0] stage;

        // Sample the pin without reset
        // Assertion and release both move through the chain, so a pulse
        // shorter than one period resets the whole domain or none of it.
        always_ff @(posedge clk) begin
            stage <= {stage[2:0], raw_rst_n};
        end

        // Clear memory enables one clock ahead of the logic
        assign synced_mem_rst_n = stage[1];
        assign synced_rst_n = stage[3];

    end else begin : gen_async_assert

        logic [1:0] stage;

        // Assert at once and release after two edges
        always_ff @(posedge clk or negedge raw_rst_n) begin
            if (!raw_rst_n) begin
                stage <= 2'b00;
            end else begin
                stage <= {stage[0], 1'b1};
            end
        end

        // Share one reset for memories and logic
        assign synced_mem_rst_n = stage[1];
        assign synced_rst_n = stage[1];

    end

    // Bypass the chain in test mode
    assign mem_rst_n = test_mode ? raw_rst_n : synced_mem_rst_n;
    assign rst_n = test_mode ? raw_rst_n : synced_rst_n;

endmodule
