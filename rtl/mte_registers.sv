// Control registers and bridge

module mte_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic [2:0]  req_command,
    input  logic [15:0] req_address,
    input  logic [63:0] req_wdata,
    output logic        ack,
    output logic [1:0]  ack_status,
    output logic [63:0] ack_rdata,
    output logic        main_reset,
    output logic        run,
    output logic        abort_pulse,
    output logic        aligned_pulse,
    input  logic        dropping,
    input  logic        reset_dropped,
    input  logic        abort_cut,
    input  logic        column_cut,
    input  logic        record_cut,
    input  logic        input_idle,
    input  logic        front_idle,
    input  logic        refetch_idle,
    input  logic        counter_idle,
    output logic        span_read,
    output logic        span_write,
    output logic [9:0]  span_column,
    output logic [63:0] span_wdata,
    input  logic        span_done,
    input  logic [63:0] span_rdata,
    output logic        count_read,
    output logic        count_clear,
    output logic [9:0]  count_column,
    input  logic        count_done,
    input  logic [59:0] count_rdata,
    input  logic [31:0] records_given,
    input  logic [31:0] records_failed,
    input  logic        scan_en
);

    // Version 1, queue depth 24
    localparam logic [63:0] ENGINE_ID = 64'h4D54_4500_0001_0018;

    // Answer status
    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_BUSY = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd3;

    // Ring commands
    localparam logic [2:0] COMMAND_REGISTER_READ = 3'd0;
    localparam logic [2:0] COMMAND_REGISTER_WRITE = 3'd1;
    localparam logic [2:0] COMMAND_SPAN_READ = 3'd2;
    localparam logic [2:0] COMMAND_SPAN_WRITE = 3'd3;
    localparam logic [2:0] COMMAND_COUNT_READ = 3'd4;
    localparam logic [2:0] COMMAND_COUNT_CLEAR = 3'd5;

    // Register addresses
    localparam logic [1:0] ADDRESS_CTRL = 2'd0;
    localparam logic [1:0] ADDRESS_STATUS = 2'd1;
    localparam logic [1:0] ADDRESS_RECORDS = 2'd2;

    // Bridge states
    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_ACCESS = 2'd1;
    localparam logic [1:0] STATE_ACKNOWLEDGE = 2'd2;

    logic        req_seen;
    logic [1:0]  state;
    logic        withdrawn;
    logic        counter_access;
    logic        read_access;
    logic [3:0]  sticky;
    logic        engine_idle;
    logic        take;
    logic        register_command;
    logic        memory_command;
    logic        register_mapped;
    logic        column_valid;
    logic        request_error;
    logic        request_busy;
    logic        start_memory;
    logic        register_write;
    logic        access_done;
    logic        access_finish;
    logic [1:0]  take_status;
    logic [63:0] register_value;
    logic [63:0] take_rdata;
    logic [63:0] memory_rdata;
    logic [1:0]  register_select;
    logic        control_write;
    logic        status_write;
    logic [3:0]  sticky_clear;
    logic        data_enable;
    logic        data_clk;
    logic [9:0]  access_column;

    // Synchronize the request
    // The synchronizer comes out of reset high, so a request still held
    // across a main reset is not mistaken for a withdrawal.
    mte_sync #(
        .RESET_VALUE (1'b1)
    ) req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // Combine the idle inputs
    assign engine_idle = !run && input_idle && front_idle && refetch_idle && counter_idle;

    // Decode the request
    assign take = state == STATE_IDLE && !main_reset && req_seen;
    assign register_command = req_command == COMMAND_REGISTER_READ || req_command == COMMAND_REGISTER_WRITE;
    assign memory_command = !register_command && req_command <= COMMAND_COUNT_CLEAR;
    assign register_mapped = req_address[15:2] == 14'd0;
    assign column_valid = req_address[15:10] == 6'd0 || req_command == COMMAND_COUNT_CLEAR;

    // Rank out-of-range requests ahead of BUSY
    always_comb begin
        if (register_command) begin
            request_error = !register_mapped;
        end else if (memory_command) begin
            request_error = !column_valid;
        end else begin
            request_error = 1'b1;
        end
    end

    // Refuse memory commands unless idle
    assign request_busy = memory_command && !request_error && !engine_idle;
    assign start_memory = take && memory_command && !request_error && engine_idle;

    // Decode register writes
    assign register_write = take && req_command == COMMAND_REGISTER_WRITE && register_mapped;
    assign register_select = req_address[1:0];
    assign control_write = register_write && register_select == ADDRESS_CTRL;
    assign status_write = register_write && register_select == ADDRESS_STATUS;

    // Select the register to read
    always_comb begin
        if (register_select == ADDRESS_CTRL) begin
            register_value = {63'd0, run};
        end else if (register_select == ADDRESS_STATUS) begin
            register_value = {52'd0, sticky, 5'd0, dropping, engine_idle, run};
        end else if (register_select == ADDRESS_RECORDS) begin
            register_value = {records_failed, records_given};
        end else begin
            register_value = ENGINE_ID;
        end
    end

    // Form the immediate answer
    always_comb begin
        if (request_error) begin
            take_status = STATUS_ERROR;
        end else if (request_busy) begin
            take_status = STATUS_BUSY;
        end else begin
            take_status = STATUS_OK;
        end

        if (req_command == COMMAND_REGISTER_READ && register_mapped) begin
            take_rdata = register_value;
        end else begin
            take_rdata = 64'd0;
        end
    end

    // Finish a memory access
    assign access_done = counter_access ? count_done : span_done;
    assign access_finish = state == STATE_ACCESS && access_done;

    always_comb begin
        if (!read_access) begin
            memory_rdata = 64'd0;
        end else if (counter_access) begin
            memory_rdata = {4'd0, count_rdata};
        end else begin
            memory_rdata = span_rdata;
        end
    end

    // Run the bridge
    // The reset indication stays up until the request is seen low, so a
    // main reset too short for the ring side to sample still withdraws a
    // request in flight. An access whose request falls before it ends is
    // finished without an acknowledge. This keeps a later request from
    // taking its completion.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_reset <= 1'b1;
            state <= STATE_IDLE;
            ack <= 1'b0;
            withdrawn <= 1'b0;
            counter_access <= 1'b0;
            read_access <= 1'b0;
        end else begin
            if (!req_seen) begin
                main_reset <= 1'b0;
            end

            if (state == STATE_IDLE) begin
                if (start_memory) begin
                    state <= STATE_ACCESS;
                    withdrawn <= 1'b0;
                    counter_access <= req_command[2];
                    read_access <= req_command == COMMAND_SPAN_READ || req_command == COMMAND_COUNT_READ;
                end else if (take) begin
                    state <= STATE_ACKNOWLEDGE;
                    ack <= 1'b1;
                end
            end else if (state == STATE_ACCESS) begin
                if (access_done) begin
                    if (withdrawn || !req_seen) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_ACKNOWLEDGE;
                        ack <= 1'b1;
                    end
                end else if (!req_seen) begin
                    withdrawn <= 1'b1;
                end
            end else begin
                if (!req_seen) begin
                    state <= STATE_IDLE;
                    ack <= 1'b0;
                end
            end
        end
    end

    // Issue one memory access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_read <= 1'b0;
            span_write <= 1'b0;
            count_read <= 1'b0;
            count_clear <= 1'b0;
        end else begin
            span_read <= start_memory && req_command == COMMAND_SPAN_READ;
            span_write <= start_memory && req_command == COMMAND_SPAN_WRITE;
            count_read <= start_memory && req_command == COMMAND_COUNT_READ;
            count_clear <= start_memory && req_command == COMMAND_COUNT_CLEAR;
        end
    end

    // Write the control register
    // ABORT wins over RUN and ALIGNED in one write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            abort_pulse <= 1'b0;
            aligned_pulse <= 1'b0;
        end else begin
            abort_pulse <= 1'b0;
            aligned_pulse <= 1'b0;
            if (control_write) begin
                run <= req_wdata[0] && !req_wdata[1];
                abort_pulse <= req_wdata[1];
                aligned_pulse <= req_wdata[2] && req_wdata[0] && !req_wdata[1];
            end
        end
    end

    // Collect the sticky status bits
    // An event in the clock of a clear keeps its bit set.
    assign sticky_clear = status_write ? req_wdata[11:8] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 4'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | {record_cut, column_cut, abort_cut, reset_dropped};
        end
    end

    // Gate the access data registers
    assign data_enable = take || access_finish;

    mte_clock_gate data_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    // Capture the access and its answer
    always_ff @(posedge data_clk) begin
        if (take) begin
            access_column <= req_address[9:0];
            span_wdata <= req_wdata;
            ack_status <= take_status;
            ack_rdata <= take_rdata;
        end else begin
            ack_status <= STATUS_OK;
            ack_rdata <= memory_rdata;
        end
    end

    // Share the column between both memories
    assign span_column = access_column;
    assign count_column = access_column;

endmodule
