// Beat minimum and maximum and column envelope

module mte_minmax (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic [8:0]   beat_addr,
    input  logic [191:0] beat_data,
    input  logic         beat_first,
    input  logic         beat_rec_last,
    input  logic         beat_error,
    input  logic [9:0]   beat_column,
    input  logic         close_record,
    output logic         stage_first,
    output logic         done_valid,
    output logic         done_live,
    output logic         done_env_valid,
    output logic [11:0]  done_env_min,
    output logic [11:0]  done_env_max,
    output logic         done_point_valid,
    output logic [11:0]  done_point_min,
    output logic [11:0]  done_point_max,
    output logic [9:0]   done_column,
    output logic [8:0]   done_addr,
    output logic [4:0]   done_beats,
    output logic [11:0]  done_prev,
    output logic         done_prev_valid,
    output logic [11:0]  done_next,
    output logic         done_next_valid,
    output logic         done_rec_last,
    output logic         done_error,
    output logic         tail_valid,
    output logic [11:0]  tail_prev,
    output logic [11:0]  tail_point_min,
    output logic [11:0]  tail_point_max,
    output logic [9:0]   tail_column,
    output logic [8:0]   tail_addr,
    output logic         tail_error,
    output logic         minmax_idle
);

    logic [11:0] samples [16];
    logic [11:0] quad_low [4];
    logic [11:0] quad_high [4];
    logic [11:0] half_low [2];
    logic [11:0] half_high [2];

    logic        stage1_valid;
    logic        stage1_first;
    logic        stage1_rec_last;
    logic        stage1_error;
    logic        stage1_close;
    logic [9:0]  stage1_column;
    logic [8:0]  stage1_addr;
    logic [11:0] stage1_low [4];
    logic [11:0] stage1_high [4];
    logic [11:0] stage1_sample_head;
    logic [11:0] stage1_sample_tail;

    logic        stage2_valid;
    logic        stage2_first;
    logic        stage2_rec_last;
    logic        stage2_error;
    logic        stage2_close;
    logic [9:0]  stage2_column;
    logic [8:0]  stage2_addr;
    logic [11:0] stage2_low;
    logic [11:0] stage2_high;
    logic [11:0] stage2_sample_head;
    logic [11:0] stage2_sample_tail;

    logic        column_open;
    logic [11:0] envelope_min;
    logic [11:0] envelope_max;
    logic [9:0]  open_column;
    logic [8:0]  open_addr;
    logic [4:0]  open_beats;
    logic [11:0] open_prev;
    logic        open_prev_valid;
    logic [11:0] last_sample;

    logic        next_arrived;
    logic        record_ends;
    logic [11:0] fold_base_min;
    logic [11:0] fold_base_max;
    logic [11:0] fold_min;
    logic [11:0] fold_max;

    // Pick lower of two samples
    function automatic logic [11:0] lower(input logic [11:0] left, input logic [11:0] right);
        lower = (right < left) ? right : left;
    endfunction

    // Pick higher of two samples
    function automatic logic [11:0] higher(input logic [11:0] left, input logic [11:0] right);
        higher = (right > left) ? right : left;
    endfunction

    // Split beat into samples
    for (genvar index = 0; index < 16; index++) begin : sample_split
        assign samples[index] = beat_data[12*index +: 12];
    end

    // Reduce each group of four samples in one level
    // All six pairs are compared at once and the winner is selected one-hot,
    // which keeps the path from the port register short. The minimum takes
    // the first of equal samples and the maximum the last, so exactly one
    // sample wins each.
    for (genvar group = 0; group < 4; group++) begin : quad_reduce
        logic [11:0] member [4];
        logic [3:0]  low_win;
        logic [3:0]  high_win;

        for (genvar index = 0; index < 4; index++) begin : member_split
            assign member[index] = samples[4*group+index];
        end

        logic greater_01;
        logic greater_02;
        logic greater_03;
        logic greater_12;
        logic greater_13;
        logic greater_23;

        // Compare each pair once
        assign greater_01 = member[0] > member[1];
        assign greater_02 = member[0] > member[2];
        assign greater_03 = member[0] > member[3];
        assign greater_12 = member[1] > member[2];
        assign greater_13 = member[1] > member[3];
        assign greater_23 = member[2] > member[3];

        // Pick minimum and maximum one-hot
        assign low_win[0] = ~greater_01 & ~greater_02 & ~greater_03;
        assign low_win[1] = greater_01 & ~greater_12 & ~greater_13;
        assign low_win[2] = greater_02 & greater_12 & ~greater_23;
        assign low_win[3] = greater_03 & greater_13 & greater_23;
        assign high_win[0] = greater_01 & greater_02 & greater_03;
        assign high_win[1] = ~greater_01 & greater_12 & greater_13;
        assign high_win[2] = ~greater_02 & ~greater_12 & greater_23;
        assign high_win[3] = ~greater_03 & ~greater_13 & ~greater_23;

        assign quad_low[group] = ({12{low_win[0]}} & member[0])
                               | ({12{low_win[1]}} & member[1])
                               | ({12{low_win[2]}} & member[2])
                               | ({12{low_win[3]}} & member[3]);
        assign quad_high[group] = ({12{high_win[0]}} & member[0])
                                | ({12{high_win[1]}} & member[1])
                                | ({12{high_win[2]}} & member[2])
                                | ({12{high_win[3]}} & member[3]);
    end

    // Register first tree stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_close <= 1'b0;
            stage1_first <= 1'b0;
            stage1_rec_last <= 1'b0;
            stage1_error <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
            stage1_close <= close_record;
            stage1_first <= beat_first;
            stage1_rec_last <= beat_rec_last;
            stage1_error <= beat_error;
        end
    end

    always_ff @(posedge clk) begin
        stage1_column <= beat_column;
        stage1_addr <= beat_addr;
        stage1_sample_head <= samples[0];
        stage1_sample_tail <= samples[15];
        for (int index = 0; index < 4; index++) begin
            stage1_low[index] <= quad_low[index];
            stage1_high[index] <= quad_high[index];
        end
    end

    // Reduce quads to halves
    assign half_low[0] = lower(stage1_low[0], stage1_low[1]);
    assign half_low[1] = lower(stage1_low[2], stage1_low[3]);
    assign half_high[0] = higher(stage1_high[0], stage1_high[1]);
    assign half_high[1] = higher(stage1_high[2], stage1_high[3]);

    // Register second tree stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_close <= 1'b0;
            stage2_first <= 1'b0;
            stage2_rec_last <= 1'b0;
            stage2_error <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_close <= stage1_close;
            stage2_first <= stage1_first;
            stage2_rec_last <= stage1_rec_last;
            stage2_error <= stage1_error;
        end
    end

    always_ff @(posedge clk) begin
        stage2_column <= stage1_column;
        stage2_addr <= stage1_addr;
        stage2_sample_head <= stage1_sample_head;
        stage2_sample_tail <= stage1_sample_tail;
        stage2_low <= lower(half_low[0], half_low[1]);
        stage2_high <= higher(half_high[0], half_high[1]);
    end

    // Detect column completions
    // The open column completes when the next column's first beat arrives.
    // A record's last column completes at once, so a record that ends on a
    // one-beat column completes two columns in one clock.
    assign next_arrived = stage2_valid & stage2_first & column_open;
    assign record_ends = stage2_valid & stage2_rec_last;

    // Present first completion
    // The envelope so far and the newest point go out as two ranges, and the
    // coarse compare tests both, which keeps the last fold off its path.
    always_comb begin
        done_valid = next_arrived | record_ends | stage2_close;
        done_live = 1'b0;
        done_env_valid = 1'b1;
        done_env_min = envelope_min;
        done_env_max = envelope_max;
        done_point_valid = 1'b1;
        done_point_min = stage2_sample_head;
        done_point_max = stage2_sample_head;
        done_column = open_column;
        done_addr = open_addr;
        done_beats = open_beats;
        done_prev = open_prev;
        done_prev_valid = open_prev_valid;
        done_next = stage2_sample_head;
        done_next_valid = 1'b1;
        done_rec_last = 1'b0;
        done_error = 1'b0;
        if (!next_arrived) begin
            done_next_valid = 1'b0;
            done_rec_last = 1'b1;
            if (record_ends) begin

                // Close last column with this beat
                done_live = 1'b1;
                done_env_valid = ~stage2_first;
                done_point_min = stage2_low;
                done_point_max = stage2_high;
                done_column = stage2_column;
                done_error = stage2_error;
                if (stage2_first) begin
                    done_addr = stage2_addr;
                    done_beats = 5'd1;
                    done_prev_valid = 1'b0;
                end else begin
                    done_beats = open_beats + 1'b1;
                end
            end else begin

                // Close last column without a beat
                done_point_valid = 1'b0;
                done_error = 1'b1;
            end
        end
    end

    // Present second completion
    assign tail_valid = next_arrived & record_ends;
    assign tail_prev = last_sample;
    assign tail_point_min = stage2_low;
    assign tail_point_max = stage2_high;
    assign tail_column = stage2_column;
    assign tail_addr = stage2_addr;
    assign tail_error = stage2_error;

    // Fold beat into column envelope
    always_comb begin
        fold_base_min = envelope_min;
        fold_base_max = envelope_max;
        if (stage2_first) begin
            fold_base_min = column_open ? last_sample : stage2_low;
            fold_base_max = column_open ? last_sample : stage2_high;
        end
    end

    assign fold_min = lower(fold_base_min, stage2_low);
    assign fold_max = higher(fold_base_max, stage2_high);

    // Track open column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_open <= 1'b0;
        end else if (record_ends || stage2_close) begin
            column_open <= 1'b0;
        end else if (stage2_valid) begin
            column_open <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            envelope_min <= fold_min;
            envelope_max <= fold_max;
            last_sample <= stage2_sample_tail;
            open_beats <= stage2_first ? 5'd1 : open_beats + 1'b1;
        end
        if (stage2_valid && stage2_first) begin
            open_column <= stage2_column;
            open_addr <= stage2_addr;
            open_prev <= last_sample;
            open_prev_valid <= column_open;
        end
    end

    // Show stage state
    assign stage_first = stage2_valid & stage2_first;
    assign minmax_idle = ~(stage1_valid | stage1_close | stage2_valid | stage2_close | column_open);

endmodule
