// ECO 1 logic on the frozen netlist

// Every input is a net of release 1.4's final database, named in the ECO
// script by the pin of the flip-flop that it leaves or enters. Flip-flops
// that reset to 1 hold their value inverted in that netlist (the kit's scan
// flop resets to 0), so the bridge's idle state, its reset indication and
// the synchronized request come in inverted.
module mte_eco1_logic (
    input  logic        idle_inverted,
    input  logic        main_reset_inverted,
    input  logic        req_seen_inverted,
    input  logic [2:0]  req_command,
    input  logic [15:0] req_address,
    input  logic [59:0] req_wdata,
    input  logic [59:0] allow,
    input  logic [59:0] rdata_before,
    input  logic [1:0]  status_before,
    input  logic        col_valid,
    input  logic        col_rec_last,
    input  logic        col_error,
    input  logic [8:0]  col_above,
    input  logic [8:0]  col_center,
    input  logic [8:0]  col_below,
    input  logic [19:0] total_above,
    input  logic [19:0] total_center,
    input  logic [19:0] total_below,
    input  logic        pass,
    output logic [59:0] allow_next,
    output logic [59:0] rdata_after,
    output logic [1:0]  status_after,
    output logic        pass_next
);

    logic take;
    logic register_command;
    logic read_id;
    logic read_allow;
    logic write_allow;

    // Decode the register accesses that change
    assign take = !idle_inverted && main_reset_inverted && !req_seen_inverted;
    assign register_command = req_command == 3'd0 || req_command == 3'd1;
    assign read_id = take && req_command == 3'd0 && req_address == 16'h0003;
    assign read_allow = take && req_command == 3'd0 && req_address == 16'h0004;
    assign write_allow = take && req_command == 3'd1 && req_address == 16'h0004;

    // Load the allowance
    assign allow_next = write_allow ? req_wdata : allow;

    // Answer reads of ALLOW and the version 2 ID
    always_comb begin
        rdata_after = rdata_before;
        rdata_after[16] = rdata_before[16] && !read_id;
        rdata_after[17] = rdata_before[17] || read_id;
        if (read_allow) begin
            rdata_after = allow;
        end
    end

    // Answer OK where address 4 gave ERROR
    assign status_after = (register_command && req_address == 16'h0004) ? 2'd0 : status_before;

    // Judge the record against the allowance
    mte_eco1_judge judge (
        .col_valid    (col_valid),
        .col_rec_last (col_rec_last),
        .col_error    (col_error),
        .col_above    (col_above),
        .col_center   (col_center),
        .col_below    (col_below),
        .total_above  (total_above),
        .total_center (total_center),
        .total_below  (total_below),
        .allow        (allow),
        .pass         (pass),
        .pass_next    (pass_next)
    );

endmodule
