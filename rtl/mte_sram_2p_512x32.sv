// Two-port 512x32 SRAM wrapper

module mte_sram_2p_512x32 (
    input  logic        clk,
    input  logic        mem_rst_n,
    input  logic        scan_en,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic        write_en_q;
    logic [8:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic        read_en_q;
    logic [8:0]  read_addr_q;
    logic        write_enable;
    logic        read_enable;
    logic        read_latched;
    logic        capture_clk;
    logic [31:0] macro_read_data;
    logic [31:0] write_port_read_data;

    // Register request enables
    // The enables are cleared on a clock edge, never asynchronously, so a
    // reset cannot cut a write inside the macro's setup and hold window.
    // The six buffer wrappers register identical requests, and keep stops
    // synthesis from merging them into one flop far from five of the macros.
    (* keep *)
    always_ff @(posedge clk) begin
        write_en_q <= write_en & mem_rst_n;
        read_en_q <= read_en & mem_rst_n;
    end

    // Register request fields
    (* keep *)
    always_ff @(posedge clk) begin
        write_addr_q <= write_addr;
        write_data_q <= write_data;
        read_addr_q <= read_addr;
    end

    // Hold macro ports off while shifting
    assign write_enable = write_en_q & ~scan_en;
    assign read_enable = read_en_q & ~scan_en;

    // Flag reads latched by macro
    (* keep *)
    always_ff @(posedge clk) begin
        read_latched <= read_enable;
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

    // Instantiate macro with port A writing and port B reading
    RM_IHPSG13_2P_512x32_c2_bm_bist sram_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (write_port_read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_addr_q),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
