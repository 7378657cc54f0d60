// Sample buffer

module mte_sample_buffer (
    input  logic         clk,
    input  logic         mem_rst_n,
    input  logic         scan_en,
    input  logic         write_en,
    input  logic [8:0]   write_addr,
    input  logic [191:0] write_data,
    input  logic         read_en,
    input  logic [8:0]   read_addr,
    output logic [191:0] read_data
);

    // Store beat bits 64k to 64k+63 in pair k
    for (genvar pair = 0; pair < 3; pair++) begin : pair_bank

        // Lower half of the pair
        mte_sram_2p_512x32 lower (
            .clk        (clk),
            .mem_rst_n  (mem_rst_n),
            .scan_en    (scan_en),
            .write_en   (write_en),
            .write_addr (write_addr),
            .write_data (write_data[64*pair +: 32]),
            .read_en    (read_en),
            .read_addr  (read_addr),
            .read_data  (read_data[64*pair +: 32])
        );

        // Upper half of the pair
        mte_sram_2p_512x32 upper (
            .clk        (clk),
            .mem_rst_n  (mem_rst_n),
            .scan_en    (scan_en),
            .write_en   (write_en),
            .write_addr (write_addr),
            .write_data (write_data[64*pair+32 +: 32]),
            .read_en    (read_en),
            .read_addr  (read_addr),
            .read_data  (read_data[64*pair+32 +: 32])
        );
    end

endmodule
