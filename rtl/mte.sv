// Mask-test engine

module mte #(
    parameter int QUEUE_DEPTH = 24
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic [191:0] in_data,
    input  logic         in_col_last,
    input  logic         in_rec_last,
    output logic         in_ready,

    output logic         res_valid,
    output logic         res_pass,
    output logic         res_error,
    output logic [19:0]  res_above,
    output logic [19:0]  res_center,
    output logic [19:0]  res_below,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic         ring_in_sof,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_sof,
    output logic [7:0]   ring_out_data,
    input  logic [3:0]   ring_node_id,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    // Resets
    logic main_rst_n;
    logic main_mem_rst_n;
    logic ring_domain_rst_n;
    logic ring_mem_rst_n;

    mte_reset_sync #(
        .SYNC_ASSERT(1)
    ) u_main_reset (
        .clk       (clk),
        .test_mode (test_mode),
        .raw_rst_n (rst_n),
        .mem_rst_n (main_mem_rst_n),
        .rst_n     (main_rst_n)
    );

    mte_reset_sync #(
        .SYNC_ASSERT(0)
    ) u_ring_reset (
        .clk       (ring_clk),
        .test_mode (test_mode),
        .raw_rst_n (ring_rst_n),
        .mem_rst_n (ring_mem_rst_n),
        .rst_n     (ring_domain_rst_n)
    );

    // Control
    logic run;
    logic abort_pulse;
    logic aligned_pulse;
    logic dropping;
    logic reset_dropped;
    logic abort_cut;
    logic column_cut;
    logic record_cut;
    logic input_idle;
    logic front_idle;
    logic refetch_idle;
    logic counter_idle;

    // Ring bridge
    logic        bridge_req;
    logic [2:0]  bridge_command;
    logic [15:0] bridge_address;
    logic [63:0] bridge_wdata;
    logic        bridge_ack;
    logic [1:0]  bridge_status;
    logic [63:0] bridge_rdata;
    logic        bridge_main_reset;

    // Memory access from the ring
    logic        span_read;
    logic        span_write;
    logic [9:0]  span_column;
    logic [63:0] span_wdata;
    logic        span_done;
    logic [63:0] span_rdata;
    logic        count_read;
    logic        count_clear;
    logic [9:0]  count_column;
    logic        count_done;
    logic [59:0] count_rdata;
    logic [31:0] records_given;
    logic [31:0] records_failed;

    // Input to the front end
    logic         beat_valid;
    logic [8:0]   beat_addr;
    logic [191:0] beat_data;
    logic         beat_first;
    logic         beat_rec_last;
    logic         beat_error;
    logic [9:0]   beat_column;
    logic         close_record;
    logic         fetch_en;
    logic [9:0]   fetch_column;
    logic [63:0]  fetch_data;

    // Completed columns
    logic         stage_first;
    logic         done_valid;
    logic         done_live;
    logic         done_env_valid;
    logic [11:0]  done_env_min;
    logic [11:0]  done_env_max;
    logic         done_point_valid;
    logic [11:0]  done_point_min;
    logic [11:0]  done_point_max;
    logic [9:0]   done_column;
    logic [8:0]   done_addr;
    logic [4:0]   done_beats;
    logic [11:0]  done_prev;
    logic         done_prev_valid;
    logic [11:0]  done_next;
    logic         done_next_valid;
    logic         done_rec_last;
    logic         done_error;
    logic         tail_valid;
    logic [11:0]  tail_prev;
    logic [11:0]  tail_point_min;
    logic [11:0]  tail_point_max;
    logic [9:0]   tail_column;
    logic [8:0]   tail_addr;
    logic         tail_error;
    logic         minmax_idle;

    // Queue push
    logic         push_valid;
    logic [9:0]   push_column;
    logic [8:0]   push_addr;
    logic [4:0]   push_beats;
    logic [50:0]  push_span;
    logic [11:0]  push_prev;
    logic         push_prev_valid;
    logic [11:0]  push_next;
    logic         push_next_valid;
    logic         push_hit;
    logic         push_rec_last;
    logic         push_error;
    logic [8:0]   decided_addr;
    logic         queue_almost_full;
    logic         held_valid;
    logic [8:0]   held_addr;

    // Sample buffer read
    logic         read_en;
    logic [8:0]   read_addr;
    logic [191:0] read_data;

    // Column results
    logic         col_valid;
    logic [9:0]   col_column;
    logic [8:0]   col_above;
    logic [8:0]   col_center;
    logic [8:0]   col_below;
    logic         col_hit;
    logic         col_rec_last;
    logic         col_error;
    logic         even_freed;
    logic         odd_freed;

    // Input
    mte_input u_input (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_col_last       (in_col_last),
        .in_rec_last       (in_rec_last),
        .in_ready          (in_ready),
        .run               (run),
        .abort_pulse       (abort_pulse),
        .aligned_pulse     (aligned_pulse),
        .queue_almost_full (queue_almost_full),
        .held_valid        (held_valid),
        .held_addr         (held_addr),
        .decided_addr      (decided_addr),
        .beat_valid        (beat_valid),
        .beat_addr         (beat_addr),
        .beat_data         (beat_data),
        .beat_first        (beat_first),
        .beat_rec_last     (beat_rec_last),
        .beat_error        (beat_error),
        .beat_column       (beat_column),
        .close_record      (close_record),
        .fetch_en          (fetch_en),
        .fetch_column      (fetch_column),
        .dropping          (dropping),
        .reset_dropped     (reset_dropped),
        .abort_cut         (abort_cut),
        .column_cut        (column_cut),
        .record_cut        (record_cut),
        .input_idle        (input_idle)
    );

    // Sample buffer
    mte_sample_buffer u_sample_buffer (
        .clk        (clk),
        .mem_rst_n  (main_mem_rst_n),
        .scan_en    (scan_en),
        .write_en   (beat_valid),
        .write_addr (beat_addr),
        .write_data (beat_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (read_data)
    );

    // Min-max
    mte_minmax u_minmax (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .beat_valid       (beat_valid),
        .beat_addr        (beat_addr),
        .beat_data        (beat_data),
        .beat_first       (beat_first),
        .beat_rec_last    (beat_rec_last),
        .beat_error       (beat_error),
        .beat_column      (beat_column),
        .close_record     (close_record),
        .stage_first      (stage_first),
        .done_valid       (done_valid),
        .done_live        (done_live),
        .done_env_valid   (done_env_valid),
        .done_env_min     (done_env_min),
        .done_env_max     (done_env_max),
        .done_point_valid (done_point_valid),
        .done_point_min   (done_point_min),
        .done_point_max   (done_point_max),
        .done_column      (done_column),
        .done_addr        (done_addr),
        .done_beats       (done_beats),
        .done_prev        (done_prev),
        .done_prev_valid  (done_prev_valid),
        .done_next        (done_next),
        .done_next_valid  (done_next_valid),
        .done_rec_last    (done_rec_last),
        .done_error       (done_error),
        .tail_valid       (tail_valid),
        .tail_prev        (tail_prev),
        .tail_point_min   (tail_point_min),
        .tail_point_max   (tail_point_max),
        .tail_column      (tail_column),
        .tail_addr        (tail_addr),
        .tail_error       (tail_error),
        .minmax_idle      (minmax_idle)
    );

    // Span tables
    mte_span_table u_span_table (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .mem_rst_n    (main_mem_rst_n),
        .scan_en      (scan_en),
        .fetch_en     (fetch_en),
        .fetch_column (fetch_column),
        .fetch_data   (fetch_data),
        .span_read    (span_read),
        .span_write   (span_write),
        .span_column  (span_column),
        .span_wdata   (span_wdata),
        .span_done    (span_done),
        .span_rdata   (span_rdata)
    );

    // Coarse compare
    mte_coarse u_coarse (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .fetch_data       (fetch_data),
        .stage_first      (stage_first),
        .done_valid       (done_valid),
        .done_live        (done_live),
        .done_env_valid   (done_env_valid),
        .done_env_min     (done_env_min),
        .done_env_max     (done_env_max),
        .done_point_valid (done_point_valid),
        .done_point_min   (done_point_min),
        .done_point_max   (done_point_max),
        .done_column      (done_column),
        .done_addr        (done_addr),
        .done_beats       (done_beats),
        .done_prev        (done_prev),
        .done_prev_valid  (done_prev_valid),
        .done_next        (done_next),
        .done_next_valid  (done_next_valid),
        .done_rec_last    (done_rec_last),
        .done_error       (done_error),
        .tail_valid       (tail_valid),
        .tail_prev        (tail_prev),
        .tail_point_min   (tail_point_min),
        .tail_point_max   (tail_point_max),
        .tail_column      (tail_column),
        .tail_addr        (tail_addr),
        .tail_error       (tail_error),
        .minmax_idle      (minmax_idle),
        .push_valid       (push_valid),
        .push_column      (push_column),
        .push_addr        (push_addr),
        .push_beats       (push_beats),
        .push_span        (push_span),
        .push_prev        (push_prev),
        .push_prev_valid  (push_prev_valid),
        .push_next        (push_next),
        .push_next_valid  (push_next_valid),
        .push_hit         (push_hit),
        .push_rec_last    (push_rec_last),
        .push_error       (push_error),
        .decided_addr     (decided_addr),
        .front_idle       (front_idle)
    );

    // Refetch queue, refetch and segment tests
    mte_refetch #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_refetch (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .scan_en           (scan_en),
        .push_valid        (push_valid),
        .push_column       (push_column),
        .push_addr         (push_addr),
        .push_beats        (push_beats),
        .push_span         (push_span),
        .push_prev         (push_prev),
        .push_prev_valid   (push_prev_valid),
        .push_next         (push_next),
        .push_next_valid   (push_next_valid),
        .push_hit          (push_hit),
        .push_rec_last     (push_rec_last),
        .push_error        (push_error),
        .queue_almost_full (queue_almost_full),
        .held_valid        (held_valid),
        .held_addr         (held_addr),
        .read_en           (read_en),
        .read_addr         (read_addr),
        .read_data         (read_data),
        .even_freed        (even_freed),
        .odd_freed         (odd_freed),
        .col_valid         (col_valid),
        .col_column        (col_column),
        .col_above         (col_above),
        .col_center        (col_center),
        .col_below         (col_below),
        .col_hit           (col_hit),
        .col_rec_last      (col_rec_last),
        .col_error         (col_error),
        .refetch_idle      (refetch_idle)
    );

    // Counter banks
    mte_counter_bank u_counter_bank (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .mem_rst_n    (main_mem_rst_n),
        .scan_en      (scan_en),
        .col_valid    (col_valid),
        .col_column   (col_column),
        .col_above    (col_above),
        .col_center   (col_center),
        .col_below    (col_below),
        .col_hit      (col_hit),
        .even_freed   (even_freed),
        .odd_freed    (odd_freed),
        .count_read   (count_read),
        .count_clear  (count_clear),
        .count_column (count_column),
        .count_done   (count_done),
        .count_rdata  (count_rdata),
        .counter_idle (counter_idle)
    );

    // Record results
    mte_result u_result (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .col_valid      (col_valid),
        .col_above      (col_above),
        .col_center     (col_center),
        .col_below      (col_below),
        .col_rec_last   (col_rec_last),
        .col_error      (col_error),
        .res_valid      (res_valid),
        .res_pass       (res_pass),
        .res_error      (res_error),
        .res_above      (res_above),
        .res_center     (res_center),
        .res_below      (res_below),
        .records_given  (records_given),
        .records_failed (records_failed)
    );

    // Registers and main side of the ring bridge
    mte_registers u_registers (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .req            (bridge_req),
        .req_command    (bridge_command),
        .req_address    (bridge_address),
        .req_wdata      (bridge_wdata),
        .ack            (bridge_ack),
        .ack_status     (bridge_status),
        .ack_rdata      (bridge_rdata),
        .main_reset     (bridge_main_reset),
        .run            (run),
        .abort_pulse    (abort_pulse),
        .aligned_pulse  (aligned_pulse),
        .dropping       (dropping),
        .reset_dropped  (reset_dropped),
        .abort_cut      (abort_cut),
        .column_cut     (column_cut),
        .record_cut     (record_cut),
        .input_idle     (input_idle),
        .front_idle     (front_idle),
        .refetch_idle   (refetch_idle),
        .counter_idle   (counter_idle),
        .span_read      (span_read),
        .span_write     (span_write),
        .span_column    (span_column),
        .span_wdata     (span_wdata),
        .span_done      (span_done),
        .span_rdata     (span_rdata),
        .count_read     (count_read),
        .count_clear    (count_clear),
        .count_column   (count_column),
        .count_done     (count_done),
        .count_rdata    (count_rdata),
        .records_given  (records_given),
        .records_failed (records_failed),
        .scan_en        (scan_en)
    );

    // Ring node
    mte_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (ring_node_id),
        .scan_en        (scan_en),
        .req            (bridge_req),
        .req_command    (bridge_command),
        .req_address    (bridge_address),
        .req_wdata      (bridge_wdata),
        .ack            (bridge_ack),
        .ack_status     (bridge_status),
        .ack_rdata      (bridge_rdata),
        .main_reset     (bridge_main_reset)
    );

    // Scan outputs until the chains are stitched
    assign scan_out = '0;

endmodule
