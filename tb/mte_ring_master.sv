// Register ring master
`timescale 1ns/1ps

module mte_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] node_id,
  output logic       ring_in_valid,
  output logic       ring_in_sof,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_sof,
  input  logic [7:0] ring_out_data
);

  localparam int RESPONSE_TIMEOUT = 1000;

  int errors = 0;
  logic checking = 1'b0;
  int gap_percent = 0;
  int unsigned random_state = 32'h1234_5678;

  // Edge count and the byte taken at the last edge
  longint edges = 0;
  int edges_since_reset = 0;
  logic frame_taken = 1'b0;
  logic forward_due = 1'b0;
  logic forward_sof = 1'b0;
  logic [7:0] forward_data = 8'h00;
  int forwarded = 0;
  longint last_byte_edge = 0;
  realtime last_byte_time = 0.0;
  realtime last_edge_time = 0.0;
  longint request_end_edge = 0;
  realtime request_end_time = 0.0;

  // Responses of this node
  int responses_due = 0;
  int response_count = 0;
  logic [87:0] response_frame = '0;
  logic [87:0] responses [$];
  longint response_edges [$];
  realtime response_times [$];
  longint response_edge = 0;
  realtime response_time = 0.0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns ring: %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Sample what the node takes at this edge
  always @(posedge ring_clk) begin
    edges = edges + 1;
    last_edge_time = $realtime;
    forward_due = 1'b0;
    if (!ring_rst_n) begin
      edges_since_reset = 0;
      frame_taken = 1'b0;
    end else begin
      if (edges_since_reset < 3) begin
        edges_since_reset = edges_since_reset + 1;
      end

      // Bytes at the first two edges after a ring reset are ignored
      if (edges_since_reset >= 3 && ring_in_valid) begin
        if (ring_in_sof) begin
          frame_taken = !ring_in_data[7] && (ring_in_data[3:0] == node_id);
        end
        forward_due = !frame_taken;
        forward_sof = ring_in_sof;
        forward_data = ring_in_data;
        last_byte_edge = edges;
        last_byte_time = $realtime;
      end
    end
  end

  // Check what the node sent at the last edge
  always @(negedge ring_clk) begin
    if (checking) begin
      if (!ring_rst_n) begin
        if (ring_out_valid || ring_out_sof || ring_out_data != 8'h00) begin
          fail("ring output active during a ring reset");
        end
        response_count = 0;
      end else if (!ring_out_valid) begin
        if (ring_out_sof || ring_out_data != 8'h00) begin
          fail($sformatf("ring_out_sof %b ring_out_data %h without ring_out_valid", ring_out_sof, ring_out_data));
        end
        if (response_count > 0) begin
          fail($sformatf("response broken off after %0d bytes", response_count));
          response_count = 0;
        end
        if (forward_due) begin
          fail($sformatf("byte %h sof %b not forwarded", forward_data, forward_sof));
        end
      end else if (response_count > 0) begin
        if (ring_out_sof) begin
          fail($sformatf("ring_out_sof on response byte %0d", response_count));
        end
        response_frame[87 - 8 * response_count -: 8] = ring_out_data;
        response_count = response_count + 1;
        if (response_count == 11) begin
          responses.push_back(response_frame);
          response_edges.push_back(response_edge);
          response_times.push_back(response_time);
          response_count = 0;
        end
      end else if (forward_due && ring_out_sof == forward_sof && ring_out_data == forward_data) begin
        forwarded = forwarded + 1;
      end else if (ring_out_sof && ring_out_data[7] && ring_out_data[3:0] == node_id && responses_due > 0) begin
        responses_due = responses_due - 1;
        response_frame = '0;
        response_frame[87:80] = ring_out_data;
        response_count = 1;
        response_edge = edges;
        response_time = $realtime;
      end else if (forward_due) begin
        fail($sformatf("sent sof %b byte %h where byte %h sof %b was to be forwarded", ring_out_sof, ring_out_data,
                       forward_data, forward_sof));
      end else begin
        fail($sformatf("unexpected ring byte %h sof %b", ring_out_data, ring_out_sof));
      end
    end
  end

  // Drive one byte for the next edge
  task automatic drive(input logic valid, input logic sof, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  // Send count bytes of a sequence, byte 0 in the top bits
  task automatic send_sequence(input logic [127:0] bytes, input logic [15:0] sof_mask, input int count, input logic gaps);
    for (int index = 0; index < count; index++) begin
      while (gaps && gap_percent > 0 && (next_random() % 100) < gap_percent) begin
        drive(1'b0, 1'b0, 8'h00);
      end
      drive(1'b1, sof_mask[index], bytes[127 - 8 * index -: 8]);
    end
    drive(1'b0, 1'b0, 8'h00);
  endtask

  // Build a frame
  function automatic logic [87:0] frame(input logic response, input logic [2:0] code, input logic [3:0] node,
                                         input logic [15:0] address, input logic [63:0] data);
    return {response, code, node, address, data};
  endfunction

  // Send a frame of count bytes
  task automatic send_frame(input logic [87:0] bytes, input int count, input logic gaps);
    send_sequence({bytes, 40'h0}, 16'h0001, count, gaps);
  endtask

  // Wait for a response of this node
  task automatic wait_response(input int timeout, output logic answered, output logic [87:0] bytes);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = responses.size() > 0;
    bytes = '0;
    if (answered) begin
      bytes = responses.pop_front();
      response_edge = response_edges.pop_front();
      response_time = response_times.pop_front();
    end
  endtask

  // One access of this node
  task automatic access(input logic [2:0] command, input logic [15:0] address, input logic [63:0] data, input logic gaps,
                        output logic [2:0] status, output logic [63:0] read_data, output logic answered);
    logic [87:0] bytes;
    responses_due++;
    send_frame(frame(1'b0, command, node_id, address, data), 11, gaps);
    request_end_edge = last_byte_edge;
    request_end_time = last_byte_time;
    wait_response(RESPONSE_TIMEOUT, answered, bytes);
    status = 3'd7;
    read_data = '0;
    if (!answered) begin
      fail($sformatf("no response to command %0d at address %h", command, address));
      responses_due = 0;
    end else begin
      if (bytes[79:64] != address) begin
        fail($sformatf("response address %h for a request to %h", bytes[79:64], address));
      end
      status = bytes[86:84];
      read_data = bytes[63:0];
    end
  endtask

  // Access whose last byte the node takes at a given edge
  task automatic access_at(input longint last_edge, input logic [2:0] command, input logic [15:0] address,
                           input logic [63:0] data, output logic [2:0] status, output logic [63:0] read_data,
                           output logic answered);
    @(negedge ring_clk);
    while (edges < last_edge - 12) begin
      @(negedge ring_clk);
    end
    if (edges != last_edge - 12) begin
      fail("timed access planned too late");
    end
    access(command, address, data, 1'b0, status, read_data, answered);
    if (request_end_edge != last_edge) begin
      fail($sformatf("timed access ended at edge %0d, planned %0d", request_end_edge, last_edge));
    end
  endtask

  // Forget responses cut by a ring reset
  task automatic abandon();
    responses_due = 0;
    responses.delete();
    response_edges.delete();
    response_times.delete();
  endtask

  // Check that no response comes within some edges
  task automatic expect_silence(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    if (responses.size() > 0) begin
      fail("response to a request that was to be dropped");
      abandon();
    end
  endtask

endmodule
