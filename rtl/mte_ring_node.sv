// Register ring node

module mte_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic        ring_in_sof,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_sof,
    output logic [7:0]  ring_out_data,
    input  logic [3:0]  ring_node_id,
    input  logic        scan_en,
    output logic        req,
    output logic [2:0]  req_command,
    output logic [15:0] req_address,
    output logic [63:0] req_wdata,
    input  logic        ack,
    input  logic [1:0]  ack_status,
    input  logic [63:0] ack_rdata,
    input  logic        main_reset
);

    localparam logic [1:0] STATUS_RESET = 2'd2;

    // Receive modes
    localparam logic [1:0] RECEIVE_DROP = 2'd0;
    localparam logic [1:0] RECEIVE_FORWARD = 2'd1;
    localparam logic [1:0] RECEIVE_TAKE = 2'd2;

    // Handshake states
    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_PENDING = 2'd1;
    localparam logic [1:0] STATE_REQUEST = 2'd2;
    localparam logic [1:0] STATE_SEND = 2'd3;

    // Index of the last frame byte
    localparam logic [3:0] LAST_BYTE = 4'd10;

    logic        ack_seen;
    logic        main_reset_seen;
    logic [1:0]  receive_mode;
    logic [3:0]  byte_count;
    logic [1:0]  state;
    logic [3:0]  send_count;
    logic        sending;
    logic        byte_ours;
    logic        start_take;
    logic        take_byte;
    logic        frame_complete;
    logic        forward_byte;
    logic        answer_ack;
    logic        answer_reset;
    logic        shift_body;
    logic        frame_enable;
    logic        frame_clk;
    logic [2:0]  frame_command;
    logic [79:0] frame_body;
    logic [1:0]  frame_status;

    // Synchronize main domain levels
    // Both come out of reset high, so the node waits to see them low.
    mte_sync #(
        .RESET_VALUE (1'b1)
    ) ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    mte_sync #(
        .RESET_VALUE (1'b1)
    ) main_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (main_reset),
        .q     (main_reset_seen)
    );

    // Classify the incoming byte
    assign sending = state == STATE_SEND;
    assign byte_ours = !ring_in_data[7] && ring_in_data[3:0] == ring_node_id;
    assign start_take = ring_in_valid && ring_in_sof && byte_ours && state == STATE_IDLE;
    assign take_byte = ring_in_valid && !ring_in_sof && receive_mode == RECEIVE_TAKE;
    assign frame_complete = take_byte && byte_count == LAST_BYTE;

    // Forward bytes of other frames
    always_comb begin
        if (!ring_in_valid) begin
            forward_byte = 1'b0;
        end else if (ring_in_sof) begin
            forward_byte = !byte_ours;
        end else begin
            forward_byte = receive_mode == RECEIVE_FORWARD;
        end
    end

    // Decide the answer
    assign answer_ack = state == STATE_REQUEST && ack_seen;
    assign answer_reset = (state == STATE_PENDING || state == STATE_REQUEST) && main_reset_seen && !answer_ack;
    assign shift_body = sending && send_count != 4'd0;

    // Track the received frame
    // Bytes that follow no start of frame since a reset are forwarded. The
    // tail of a request cut by a ring reset therefore goes on around the
    // ring without its first byte.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            receive_mode <= RECEIVE_FORWARD;
            byte_count <= 4'd0;
        end else begin
            if (ring_in_valid) begin
                if (ring_in_sof) begin
                    if (!byte_ours) begin
                        receive_mode <= RECEIVE_FORWARD;
                    end else if (state == STATE_IDLE) begin
                        receive_mode <= RECEIVE_TAKE;
                    end else begin
                        receive_mode <= RECEIVE_DROP;
                    end
                end else if (frame_complete) begin
                    receive_mode <= RECEIVE_DROP;
                end
            end

            if (start_take) begin
                byte_count <= 4'd1;
            end else if (take_byte) begin
                byte_count <= byte_count + 4'd1;
            end
        end
    end

    // Run the request handshake
    // A new request is raised only once the previous acknowledge is seen low.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= STATE_IDLE;
            req <= 1'b0;
            send_count <= 4'd0;
        end else begin
            if (state == STATE_IDLE) begin
                if (frame_complete) begin
                    state <= STATE_PENDING;
                end
            end else if (state == STATE_PENDING) begin
                if (answer_reset) begin
                    state <= STATE_SEND;
                end else if (!ack_seen) begin
                    req <= 1'b1;
                    state <= STATE_REQUEST;
                end
            end else if (state == STATE_REQUEST) begin
                if (answer_ack || answer_reset) begin
                    req <= 1'b0;
                    state <= STATE_SEND;
                end
            end else begin
                if (send_count == LAST_BYTE) begin
                    send_count <= 4'd0;
                    state <= STATE_IDLE;
                end else begin
                    send_count <= send_count + 4'd1;
                end
            end
        end
    end

    // Gate the frame registers
    assign frame_enable = start_take || take_byte || answer_ack || answer_reset || shift_body;

    mte_clock_gate frame_gate (
        .clk       (ring_clk),
        .enable    (frame_enable),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    // Load command, address, data and status
    // The response reuses the body, so the request's address goes back
    // unchanged and the data bytes shift out from the top.
    always_ff @(posedge frame_clk) begin
        if (start_take) begin
            frame_command <= ring_in_data[6:4];
        end

        if (take_byte) begin
            frame_body <= {frame_body[71:0], ring_in_data};
        end else if (answer_ack) begin
            frame_body[63:0] <= ack_rdata;
            frame_status <= ack_status;
        end else if (answer_reset) begin
            frame_body[63:0] <= 64'd0;
            frame_status <= STATUS_RESET;
        end else if (shift_body) begin
            frame_body <= {frame_body[71:0], 8'd0};
        end
    end

    // Drive the request fields
    assign req_command = frame_command;
    assign req_address = frame_body[79:64];
    assign req_wdata = frame_body[63:0];

    // Send a response byte or forward an input byte
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_sof <= 1'b0;
            ring_out_data <= 8'd0;
        end else if (sending) begin
            ring_out_valid <= 1'b1;
            ring_out_sof <= send_count == 4'd0;
            if (send_count == 4'd0) begin
                ring_out_data <= {2'b10, frame_status, ring_node_id};
            end else begin
                ring_out_data <= frame_body[79:72];
            end
        end else if (forward_byte) begin
            ring_out_valid <= 1'b1;
            ring_out_sof <= ring_in_sof;
            ring_out_data <= ring_in_data;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_sof <= 1'b0;
            ring_out_data <= 8'd0;
        end
    end

endmodule
