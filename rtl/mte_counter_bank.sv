// Per-column violation counters

module mte_counter_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mem_rst_n,
    input  logic        scan_en,
    input  logic        col_valid,
    input  logic [9:0]  col_column,
    input  logic [8:0]  col_above,
    input  logic [8:0]  col_center,
    input  logic [8:0]  col_below,
    input  logic        col_hit,
    output logic        even_freed,
    output logic        odd_freed,
    input  logic        count_read,
    input  logic        count_clear,
    input  logic [9:0]  count_column,
    output logic        count_done,
    output logic [59:0] count_rdata,
    output logic        counter_idle
);

    localparam int FIFO_DEPTH = 8;
    localparam logic [8:0] LAST_ADDRESS = 9'd511;

    logic [26:0] column_sums;
    logic        column_update;
    logic        column_zero;
    logic [1:0]  bank_push;
    logic        phase;
    logic [1:0]  read_phase;
    logic        access_read;
    logic        access_clear;
    logic [9:0]  access_column;
    logic        access_zero;
    logic [1:0]  access_bank_read;
    logic        clearing;
    logic [8:0]  clear_address;
    logic        clear_finished;
    logic        zero_load;
    logic        zero_clear;
    logic [26:0] zero_sums;
    logic [59:0] zero_counts;
    logic [2:0]  read_wait;
    logic [1:0]  bank_busy;
    logic [1:0]  bank_freed;
    logic [59:0] bank_read_counts [0:1];

    // Add one region with saturation
    function automatic logic [19:0] saturating_add(input logic [19:0] count, input logic [8:0] addend);
        logic [20:0] total;
        total = {1'b0, count} + {12'd0, addend};
        return total[20] ? 20'hFFFFF : total[19:0];
    endfunction

    // Add column sums to all three regions
    function automatic logic [59:0] add_sums(input logic [59:0] counts, input logic [26:0] sums);
        return {saturating_add(counts[59:40], sums[26:18]),
                saturating_add(counts[39:20], sums[17:9]),
                saturating_add(counts[19:0], sums[8:0])};
    endfunction

    // Pack column result
    assign column_sums = {col_above, col_center, col_below};

    // Steer hit columns
    // Clear columns carry zero sums and were given no credit, so they stay out.
    assign column_update = col_valid & col_hit;
    assign column_zero = (col_column == 10'd0);
    assign bank_push[0] = column_update & ~column_zero & ~col_column[0];
    assign bank_push[1] = column_update & col_column[0];

    // Alternate read and write slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Give banks opposite slots
    assign read_phase[0] = ~phase;
    assign read_phase[1] = phase;

    // Register ring access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read <= 1'b0;
            access_clear <= 1'b0;
        end else begin
            access_read <= count_read;
            access_clear <= count_clear;
        end
    end

    // Hold ring column
    always_ff @(posedge clk) begin
        if (count_read) begin
            access_column <= count_column;
        end
    end

    // Decode ring read target
    assign access_zero = (access_column == 10'd0);
    assign access_bank_read[0] = access_read & ~access_zero & ~access_column[0];
    assign access_bank_read[1] = access_read & access_column[0];

    // Sweep both banks for clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_address <= 9'd0;
        end else if (access_clear) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
        end else if (clearing) begin
            clearing <= ~clear_finished;
            clear_address <= clear_address + 9'd1;
        end
    end

    // Detect last clear address
    assign clear_finished = clearing & (clear_address == LAST_ADDRESS);

    // Control column 0 register
    // These enables are cleared on a clock edge by mem_rst_n and have no
    // asynchronous reset, so the count survives a main reset like the banks.
    always_ff @(posedge clk) begin
        zero_load <= mem_rst_n & column_update & column_zero;
        zero_clear <= mem_rst_n & access_clear;
    end

    // Register column 0 sums
    always_ff @(posedge clk) begin
        zero_sums <= column_sums;
    end

    // Accumulate column 0
    always_ff @(posedge clk) begin
        if (zero_clear) begin
            zero_counts <= 60'd0;
        end else if (zero_load) begin
            zero_counts <= add_sums(zero_counts, zero_sums);
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : banks

        logic [35:0] fifo_entry [0:FIFO_DEPTH-1];
        logic [2:0]  write_pointer;
        logic [2:0]  read_pointer;
        logic [3:0]  fifo_count;
        logic        fifo_empty;
        logic        fifo_full;
        logic        pop;
        logic [8:0]  head_address;
        logic [26:0] head_sums;
        logic        issued_valid;
        logic [8:0]  issued_address;
        logic [26:0] issued_sums;
        logic        update_valid;
        logic        update_forward;
        logic [8:0]  update_address;
        logic [26:0] update_sums;
        logic        update_write;
        logic [59:0] last_counts;
        logic [59:0] base_counts;
        logic [59:0] new_counts;
        logic        freed;
        logic        sram_enable;
        logic        sram_write;
        logic [8:0]  sram_address;
        logic [63:0] sram_write_data;
        logic [63:0] sram_read_data;

        // Store column result
        always_ff @(posedge clk) begin
            if (bank_push[bank]) begin
                fifo_entry[write_pointer] <= {col_column[9:1], column_sums};
            end
        end

        // Track FIFO occupancy
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_pointer <= 3'd0;
                read_pointer <= 3'd0;
                fifo_count <= 4'd0;
            end else begin
                if (bank_push[bank]) begin
                    write_pointer <= write_pointer + 3'd1;
                end
                if (pop) begin
                    read_pointer <= read_pointer + 3'd1;
                end
                fifo_count <= fifo_count + {3'd0, bank_push[bank]} - {3'd0, pop};
            end
        end

        // Flag empty and full
        assign fifo_empty = (fifo_count == 4'd0);
        assign fifo_full = fifo_count[3];

        // Check the FIFO and the ring accesses
        // The refetch holds one credit per entry, so a push into a full FIFO
        // means the credit loop is broken. Ring accesses come only while the
        // engine is idle, so they never meet a column in flight. Registers
        // and the reset synchronizer may start at any value, so both checks
        // wait for the first reset, which sets reset_seen. The flag and the
        // checks are left out of synthesis, whose netlist would otherwise
        // change with the extra variable.
`ifndef SYNTHESIS
        logic reset_seen = 1'b0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reset_seen <= 1'b1;
            end else if (reset_seen) begin
                assert ((bank_push[bank] && fifo_full && !pop) !== 1'b1);
                assert (((access_bank_read[bank] || clearing) && (pop || update_write)) !== 1'b1);
            end
        end
`endif

        // Read oldest entry
        assign head_address = fifo_entry[read_pointer][35:27];
        assign head_sums = fifo_entry[read_pointer][26:0];

        // Start read in this bank's read slot
        assign pop = read_phase[bank] & ~fifo_empty;

        // Return credit
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                freed <= 1'b0;
            end else begin
                freed <= pop;
            end
        end

        // Follow read to its update slot
        // Both stages move at read slots, so the update stage holds a column
        // in the write slot three cycles after its read request. A column
        // equal to the one just ahead must take that one's new counts,
        // because its write lands one edge after this read is latched.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                issued_valid <= 1'b0;
                update_valid <= 1'b0;
                update_forward <= 1'b0;
            end else if (read_phase[bank]) begin
                issued_valid <= pop;
                update_valid <= issued_valid;
                update_forward <= issued_valid & update_valid & (issued_address == update_address);
            end
        end

        // Move column fields with their flags
        always_ff @(posedge clk) begin
            if (read_phase[bank]) begin
                issued_address <= head_address;
                issued_sums <= head_sums;
                update_address <= issued_address;
                update_sums <= issued_sums;
            end
        end

        // Select stored or forwarded counts
        assign base_counts = update_forward ? last_counts : sram_read_data[59:0];

        // Increment counts
        assign new_counts = add_sums(base_counts, update_sums);

        // Keep counts for forwarding
        always_ff @(posedge clk) begin
            if (!read_phase[bank]) begin
                last_counts <= new_counts;
            end
        end

        // Write back in write slot
        assign update_write = ~read_phase[bank] & update_valid;

        // Build SRAM request
        assign sram_enable = clearing | pop | update_write | access_bank_read[bank];
        assign sram_write = clearing | update_write;
        assign sram_write_data = clearing ? 64'd0 : {4'd0, new_counts};

        // Select request address
        always_comb begin
            if (clearing) begin
                sram_address = clear_address;
            end else if (update_write) begin
                sram_address = update_address;
            end else if (access_bank_read[bank]) begin
                sram_address = access_column[9:1];
            end else begin
                sram_address = head_address;
            end
        end

        // Instantiate bank SRAM
        mte_sram_1p_512x64 sram (
            .clk        (clk),
            .mem_rst_n  (mem_rst_n),
            .scan_en    (scan_en),
            .enable     (sram_enable),
            .write      (sram_write),
            .addr       (sram_address),
            .write_data (sram_write_data),
            .read_data  (sram_read_data)
        );

        // Export bank state
        assign bank_busy[bank] = ~fifo_empty | issued_valid | update_valid;
        assign bank_freed[bank] = freed;
        assign bank_read_counts[bank] = sram_read_data[59:0];

    end

    // Return credits by bank
    assign even_freed = bank_freed[0];
    assign odd_freed = bank_freed[1];

    // Wait for ring read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 3'd0;
        end else begin
            read_wait <= {read_wait[1:0], access_read & ~access_zero};
        end
    end

    // Return ring read data
    always_ff @(posedge clk) begin
        if (access_read && access_zero) begin
            count_rdata <= zero_counts;
        end else if (read_wait[2]) begin
            count_rdata <= bank_read_counts[access_column[0]];
        end
    end

    // Signal access done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_done <= 1'b0;
        end else begin
            count_done <= (access_read & access_zero) | read_wait[2] | clear_finished;
        end
    end

    // Report idle
    // The flag is registered from this cycle's inputs, so it falls with the
    // edge that takes a column and rises only after the last write is latched.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_idle <= 1'b1;
        end else begin
            counter_idle <= ~(column_update | zero_load | (|bank_busy) | clearing | access_clear);
        end
    end

endmodule
