// Input port and framing

module mte_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [191:0] in_data,
    input  logic         in_col_last,
    input  logic         in_rec_last,
    output logic         in_ready,
    input  logic         run,
    input  logic         abort_pulse,
    input  logic         aligned_pulse,
    input  logic         queue_almost_full,
    input  logic         held_valid,
    input  logic [8:0]   held_addr,
    input  logic [8:0]   decided_addr,
    output logic         beat_valid,
    output logic [8:0]   beat_addr,
    output logic [191:0] beat_data,
    output logic         beat_first,
    output logic         beat_rec_last,
    output logic         beat_error,
    output logic [9:0]   beat_column,
    output logic         close_record,
    output logic         fetch_en,
    output logic [9:0]   fetch_column,
    output logic         dropping,
    output logic         reset_dropped,
    output logic         abort_cut,
    output logic         column_cut,
    output logic         record_cut,
    output logic         input_idle
);

    localparam logic [8:0] BUFFER_ALMOST_FULL = 9'd464;
    localparam logic [9:0] LAST_COLUMN = 10'd1023;

    logic         port_valid;
    logic [191:0] port_data;
    logic         port_col_last;
    logic         port_rec_last;
    logic [8:0]   write_pointer;
    logic [9:0]   column;
    logic [4:0]   column_beats;
    logic         record_begun;
    logic         column_dropping;
    logic         record_dropping;
    logic         reset_drop;
    logic         record_error;
    logic         buffer_almost_full;
    logic         column_full;

    logic [9:0]   column_next;
    logic [4:0]   column_beats_next;
    logic         record_begun_next;
    logic         column_dropping_next;
    logic         record_dropping_next;
    logic         reset_drop_next;
    logic         record_error_next;
    logic         reset_drop_event;
    logic         abort_event;
    logic         column_cut_event;
    logic         record_cut_event;
    logic [8:0]   oldest_addr;
    logic [8:0]   beats_in_use;
    logic         accepting;
    logic         port_ends_record;
    logic         port_kept;
    logic         drop_active_after;
    logic         begun_after;
    logic         in_ready_next;
    logic         input_idle_next;

    // Register port without logic
    // The beat is used only in the clock after it is accepted, so the data
    // flops load on every edge and need no enable.
    always_ff @(posedge clk) begin
        port_data <= in_data;
        port_col_last <= in_col_last;
        port_rec_last <= in_rec_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= in_valid & in_ready;
        end
    end

    // Present beat fields
    assign beat_data = port_data;
    assign beat_addr = write_pointer;
    assign beat_column = column;
    assign beat_first = (column_beats == 5'd0);

    // Flag a column that holds 16 beats
    assign column_full = (column_beats == 5'd16);

    // Frame the registered beat
    always_comb begin
        beat_valid = 1'b0;
        beat_rec_last = 1'b0;
        beat_error = record_error;
        close_record = 1'b0;
        fetch_en = 1'b0;
        column_next = column;
        column_beats_next = column_beats;
        record_begun_next = record_begun;
        column_dropping_next = column_dropping;
        record_dropping_next = record_dropping;
        reset_drop_next = reset_drop;
        record_error_next = record_error;
        reset_drop_event = 1'b0;
        abort_event = 1'b0;
        column_cut_event = 1'b0;
        record_cut_event = 1'b0;

        if (port_valid) begin
            if (record_dropping) begin

                // Drop through the record's last beat
                reset_drop_event = reset_drop;
                if (port_rec_last) begin
                    record_dropping_next = 1'b0;
                    reset_drop_next = 1'b0;
                end
            end else if (column_dropping || column_full) begin

                // Drop beats past the 16th of a column
                column_cut_event = ~column_dropping;
                record_error_next = 1'b1;
                column_dropping_next = 1'b1;
                if (port_rec_last) begin
                    close_record = 1'b1;
                    fetch_en = 1'b1;
                    column_next = '0;
                    column_beats_next = '0;
                    record_begun_next = 1'b0;
                    column_dropping_next = 1'b0;
                    record_error_next = 1'b0;
                end else if (port_col_last) begin
                    fetch_en = 1'b1;
                    column_next = column + 1'b1;
                    column_beats_next = '0;
                    column_dropping_next = 1'b0;

                    // Cut the record after its last column
                    if (column == LAST_COLUMN) begin
                        close_record = 1'b1;
                        record_cut_event = 1'b1;
                        column_next = '0;
                        record_begun_next = 1'b0;
                        record_dropping_next = 1'b1;
                        record_error_next = 1'b0;
                    end
                end
            end else begin

                // Keep the beat
                beat_valid = 1'b1;
                column_beats_next = column_beats + 1'b1;
                record_begun_next = 1'b1;
                if (port_rec_last) begin
                    beat_rec_last = 1'b1;
                    fetch_en = 1'b1;
                    column_next = '0;
                    column_beats_next = '0;
                    record_begun_next = 1'b0;
                    record_error_next = 1'b0;
                end else if (port_col_last) begin
                    fetch_en = 1'b1;
                    column_next = column + 1'b1;
                    column_beats_next = '0;

                    // Cut the record after its last column
                    if (column == LAST_COLUMN) begin
                        beat_rec_last = 1'b1;
                        beat_error = 1'b1;
                        record_cut_event = 1'b1;
                        column_next = '0;
                        record_begun_next = 1'b0;
                        record_dropping_next = 1'b1;
                        record_error_next = 1'b0;
                    end
                end
            end
        end

        // End a begun record on abort
        // The beat registered in this clock was accepted before the abort, so
        // it becomes the record's last beat.
        if (abort_pulse && record_begun_next) begin
            abort_event = 1'b1;
            fetch_en = 1'b1;
            column_next = '0;
            column_beats_next = '0;
            record_begun_next = 1'b0;
            column_dropping_next = 1'b0;
            record_dropping_next = 1'b1;
            record_error_next = 1'b0;
            if (beat_valid) begin
                beat_rec_last = 1'b1;
                beat_error = 1'b1;
            end else begin
                close_record = 1'b1;
            end
        end

        // Cancel drop after reset
        if (aligned_pulse && reset_drop_next) begin
            record_dropping_next = 1'b0;
            reset_drop_next = 1'b0;
        end
    end

    // Fetch the next column's span ahead
    // The span word is read as soon as the previous column ends, so it is on
    // the span table's read data by the time the column's first beat reaches
    // the coarse compare.
    assign fetch_column = column_next;

    // Count beats in use
    assign oldest_addr = held_valid ? held_addr : decided_addr;
    assign beats_in_use = write_pointer - oldest_addr;

    // Look ahead at the beat being accepted
    // A beat with in_rec_last always leaves a record boundary behind it, so
    // in_ready can fall right after it when the engine is stopped.
    assign accepting = in_valid & in_ready;
    assign port_ends_record = accepting & in_rec_last;
    assign port_kept = accepting & ~record_dropping_next;

    // Decide next ready
    // A drop after reset holds in_ready low until the engine is started.
    assign drop_active_after = ~port_ends_record & record_dropping_next & (run | ~reset_drop_next);
    assign begun_after = ~port_ends_record & (record_begun_next | port_kept);
    assign in_ready_next = drop_active_after
                         | ((run | begun_after) & ~queue_almost_full & ~buffer_almost_full);

    // Decide next idle
    assign input_idle_next = ~(beat_valid | close_record | record_begun_next | port_kept | run);

    // Update framing state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            column <= '0;
            column_beats <= '0;
            record_begun <= 1'b0;
            column_dropping <= 1'b0;
            record_dropping <= 1'b1;
            reset_drop <= 1'b1;
            record_error <= 1'b0;
            buffer_almost_full <= 1'b0;
            in_ready <= 1'b0;
            input_idle <= 1'b1;
        end else begin
            write_pointer <= write_pointer + {8'd0, beat_valid};
            column <= column_next;
            column_beats <= column_beats_next;
            record_begun <= record_begun_next;
            column_dropping <= column_dropping_next;
            record_dropping <= record_dropping_next;
            reset_drop <= reset_drop_next;
            record_error <= record_error_next;
            buffer_almost_full <= (beats_in_use >= BUFFER_ALMOST_FULL);
            in_ready <= in_ready_next;
            input_idle <= input_idle_next;
        end
    end

    // Register events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_dropped <= 1'b0;
            abort_cut <= 1'b0;
            column_cut <= 1'b0;
            record_cut <= 1'b0;
        end else begin
            reset_dropped <= reset_drop_event;
            abort_cut <= abort_event;
            column_cut <= column_cut_event;
            record_cut <= record_cut_event;
        end
    end

    // Show drop state
    assign dropping = record_dropping;

endmodule
