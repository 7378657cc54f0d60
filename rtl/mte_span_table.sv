// Span tables

module mte_span_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mem_rst_n,
    input  logic        scan_en,
    input  logic        fetch_en,
    input  logic [9:0]  fetch_column,
    output logic [63:0] fetch_data,
    input  logic        span_read,
    input  logic        span_write,
    input  logic [9:0]  span_column,
    input  logic [63:0] span_wdata,
    output logic        span_done,
    output logic [63:0] span_rdata
);

    logic [9:0]  stored_column;
    logic        refresh_pending;
    logic        ring_access;
    logic        request;
    logic        request_write;
    logic [9:0]  request_column;
    logic        even_enable;
    logic        odd_enable;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;
    logic        issued_read;
    logic        issued_odd;
    logic        issued_ring;
    logic        latched_read;
    logic        latched_odd;
    logic        latched_ring;
    logic        select_odd;

    // Choose one access per clock
    // A ring access replaces the read data that the engine fetched ahead,
    // so the engine's last fetch is repeated after every ring access.
    assign ring_access = span_read | span_write;

    always_comb begin
        request = 1'b1;
        request_write = 1'b0;
        request_column = stored_column;
        if (fetch_en) begin
            request_column = fetch_column;
        end else if (ring_access) begin
            request_write = span_write;
            request_column = span_column;
        end else if (!refresh_pending) begin
            request = 1'b0;
        end
    end

    // Track engine fetch column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_column <= '0;
            refresh_pending <= 1'b1;
        end else begin
            if (fetch_en) begin
                stored_column <= fetch_column;
            end
            refresh_pending <= ring_access | (refresh_pending & ~fetch_en);
        end
    end

    // Split by column parity
    assign even_enable = request & ~request_column[0];
    assign odd_enable = request & request_column[0];

    // Even columns
    mte_sram_1p_512x64 even_table (
        .clk        (clk),
        .mem_rst_n  (mem_rst_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (request_write),
        .addr       (request_column[9:1]),
        .write_data (span_wdata),
        .read_data  (even_read_data)
    );

    // Odd columns
    mte_sram_1p_512x64 odd_table (
        .clk        (clk),
        .mem_rst_n  (mem_rst_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (request_write),
        .addr       (request_column[9:1]),
        .write_data (span_wdata),
        .read_data  (odd_read_data)
    );

    // Follow requests to read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_read <= 1'b0;
            issued_odd <= 1'b0;
            issued_ring <= 1'b0;
            latched_read <= 1'b0;
            latched_odd <= 1'b0;
            latched_ring <= 1'b0;
            select_odd <= 1'b0;
            span_done <= 1'b0;
        end else begin
            issued_read <= request & ~request_write;
            issued_odd <= request_column[0];
            issued_ring <= ring_access & ~fetch_en;
            latched_read <= issued_read;
            latched_odd <= issued_odd;
            latched_ring <= issued_ring;
            if (latched_read) begin
                select_odd <= latched_odd;
            end
            span_done <= latched_ring;
        end
    end

    // Select table of last read
    assign fetch_data = select_odd ? odd_read_data : even_read_data;
    assign span_rdata = fetch_data;

    // Check ring accesses wait for an idle engine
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
            assert ((fetch_en && ring_access) !== 1'b1);
        end
    end
`endif

endmodule
