// Single-port 512x64 SRAM wrapper

module mte_sram_1p_512x64 (
    input  logic        clk,
    input  logic        mem_rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic [8:0]  addr_q;
    logic [63:0] write_data_q;
    logic        memory_enable;
    logic        read_enable;
    logic        read_latched;
    logic        capture_clk;
    logic [63:0] macro_read_data;

    // Register request enable
    // The enable is cleared on a clock edge, never asynchronously, so a
    // reset cannot cut a write inside the macro's setup and hold window.
    always_ff @(posedge clk) begin
        enable_q <= enable & mem_rst_n;
    end

    // Register request fields
    always_ff @(posedge clk) begin
        write_q <= write;
        addr_q <= addr;
        write_data_q <= write_data;
    end

    // Hold macro off while shifting
    assign memory_enable = enable_q & ~scan_en;

    // Read on every access that does not write
    assign read_enable = ~write_q;

    // Flag reads latched by macro
    always_ff @(posedge clk) begin
        read_latched <= memory_enable & read_enable;
    end

    // Gate capture clock to reads
    mte_clock_gate capture_gate (
        .clk       (clk),
        .enable    (read_latched),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // Capture read data beside macro
    always_ff @(posedge capture_clk) begin
        read_data <= macro_read_data;
    end

    // Instantiate macro
    RM_IHPSG13_1P_512x64_c2_bm_bist sram_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_q),
        .A_REN       (read_enable),
        .A_ADDR      (addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
