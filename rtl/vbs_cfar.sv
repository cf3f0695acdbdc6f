module vbs_cfar
  import vbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic                        in_valid,
  input  logic signed [LANES*Y_W-1:0] y_in,
  input  logic [7:0]                  scale,
  input  logic [15:0]                 cfar_min,
  output logic                        done,
  output logic [2:0]                  peak_count,
  output logic [10:0]                 detections,
  output logic [PEAKS*10-1:0]         peak_bin,
  output logic [PEAKS*16-1:0]         peak_y
);

  localparam int PAIRS = BINS / LANES;
  localparam int BIN_INDEX_W = 10;
  localparam int PAIR_W = BIN_INDEX_W - 1;
  localparam int SUM_W = Y_W + 4;
  localparam int REF_W = Y_W + 5;
  localparam int PART_W = REF_W + 2;
  localparam int HALF_W = REF_W + 4;
  localparam int PRODUCT_W = REF_W + 8;
  localparam int EDGE = GUARD_BINS + REF_BINS;
  localparam int WINDOW_SHIFT = EDGE + GUARD_BINS + 1;

  // delay line taps, in pairs behind the newest pair
  localparam int LEAVE_TAP = REF_BINS / LANES;
  localparam int JUDGE_TAP = LEAVE_TAP + 3;
  localparam int LINE_DEPTH = JUDGE_TAP + 2;
  localparam int EVEN_LEFT_TAP = (WINDOW_SHIFT - 1) / LANES;
  localparam int ODD_LEFT_TAP = (WINDOW_SHIFT + 1) / LANES;

  // the pair arithmetic and the one-peak-per-pair argument hold for two lanes
  if (LANES != 2) begin : g_lanes_unsupported
    $error("vbs_cfar supports LANES = 2 only");
  end

  logic clear;
  assign clear = rst | start;

  // settings
  logic [7:0] scale_q;
  logic signed [Y_W-1:0] minimum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_q <= '0;
      minimum_q <= '0;
    end else begin
      scale_q <= scale;
      minimum_q <= {1'b0, cfar_min};
    end
  end

  // bin delay line
  logic signed [Y_W-1:0] bin_line [LINE_DEPTH][LANES];
  logic [JUDGE_TAP:0] bin_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < LINE_DEPTH; k++) begin
        for (int j = 0; j < LANES; j++) begin
          bin_line[k][j] <= '0;
        end
      end
      bin_valid <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        bin_line[0][j] <= in_valid ? y_in[j*Y_W +: Y_W] : '0;
      end
      for (int k = 1; k < LINE_DEPTH; k++) begin
        for (int j = 0; j < LANES; j++) begin
          bin_line[k][j] <= bin_line[k-1][j];
        end
      end
      bin_valid <= {bin_valid[JUDGE_TAP-1:0], in_valid};
    end
  end

  // right window steps
  logic signed [Y_W:0] odd_entering;
  logic signed [Y_W:0] odd_leaving;
  logic signed [Y_W:0] even_entering;
  logic signed [Y_W:0] even_leaving;
  logic signed [Y_W+1:0] right_step [LANES];

  assign even_entering = bin_line[1][1] + bin_line[0][0];
  assign even_leaving = bin_line[LEAVE_TAP+1][1] + bin_line[LEAVE_TAP][0];
  assign odd_entering = bin_line[0][0] + bin_line[0][1];
  assign odd_leaving = bin_line[LEAVE_TAP][0] + bin_line[LEAVE_TAP][1];

  always_ff @(posedge clk) begin
    if (clear) begin
      right_step[0] <= '0;
      right_step[1] <= '0;
    end else begin
      right_step[0] <= even_entering - even_leaving;
      right_step[1] <= odd_entering - odd_leaving;
    end
  end

  // running right sums and their history
  logic signed [SUM_W-1:0] right_sum [LANES];
  logic signed [SUM_W-1:0] even_history [1:EVEN_LEFT_TAP];
  logic signed [SUM_W-1:0] odd_history [1:ODD_LEFT_TAP];

  always_ff @(posedge clk) begin
    if (clear) begin
      right_sum[0] <= '0;
      right_sum[1] <= '0;
      for (int k = 1; k <= EVEN_LEFT_TAP; k++) begin
        even_history[k] <= '0;
      end
      for (int k = 1; k <= ODD_LEFT_TAP; k++) begin
        odd_history[k] <= '0;
      end
    end else begin
      right_sum[0] <= right_sum[0] + SUM_W'(right_step[0]);
      right_sum[1] <= right_sum[1] + SUM_W'(right_step[1]);
      even_history[1] <= right_sum[0];
      odd_history[1] <= right_sum[1];
      for (int k = 2; k <= EVEN_LEFT_TAP; k++) begin
        even_history[k] <= even_history[k-1];
      end
      for (int k = 2; k <= ODD_LEFT_TAP; k++) begin
        odd_history[k] <= odd_history[k-1];
      end
    end
  end

  // judged pair and its edge flags, registered ahead of use
  logic [PAIR_W-1:0] judge_pair;
  logic [PAIR_W-1:0] next_pair;
  logic judge_valid;
  logic [LANES-1:0] right_only;
  logic [LANES-1:0] left_only;
  logic [LANES-1:0] first_bin;
  logic [LANES-1:0] last_bin;

  assign judge_valid = bin_valid[JUDGE_TAP];
  assign next_pair = judge_pair + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      judge_pair <= '0;
      for (int j = 0; j < LANES; j++) begin
        right_only[j] <= j < EDGE;
        left_only[j] <= j > BINS - 1 - EDGE;
        first_bin[j] <= j == 0;
        last_bin[j] <= j == BINS - 1;
      end
    end else if (judge_valid) begin
      judge_pair <= next_pair;
      for (int j = 0; j < LANES; j++) begin
        right_only[j] <= LANES * next_pair + j < EDGE;
        left_only[j] <= LANES * next_pair + j > BINS - 1 - EDGE;
        first_bin[j] <= 1'b0;
        last_bin[j] <= LANES * next_pair + j == BINS - 1;
      end
    end
  end

  // the left window of bin i is the right window of bin i - 21
  logic signed [Y_W-1:0] neighbourhood [LANES+2];
  logic signed [SUM_W-1:0] left_sum [LANES];

  assign neighbourhood[0] = bin_line[JUDGE_TAP+1][1];
  assign neighbourhood[1] = bin_line[JUDGE_TAP][0];
  assign neighbourhood[2] = bin_line[JUDGE_TAP][1];
  assign neighbourhood[3] = bin_line[JUDGE_TAP-1][0];
  assign left_sum[0] = odd_history[ODD_LEFT_TAP];
  assign left_sum[1] = even_history[EVEN_LEFT_TAP];

  // reference and neighbour tests
  logic signed [SUM_W-1:0] first_term [LANES];
  logic signed [SUM_W-1:0] second_term [LANES];
  logic rising [LANES];
  logic falling [LANES];

  logic stage1_valid;
  logic [PAIR_W-1:0] stage1_pair;
  logic signed [REF_W-1:0] stage1_ref [LANES];
  logic signed [Y_W-1:0] stage1_level [LANES];
  logic stage1_floor [LANES];
  logic stage1_shape [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_judge
    assign first_term[j] = right_only[j] ? right_sum[j] : left_sum[j];
    assign second_term[j] = left_only[j] ? left_sum[j] : right_sum[j];
    assign rising[j] = first_bin[j] || neighbourhood[j+1] >= neighbourhood[j];
    assign falling[j] = last_bin[j] || neighbourhood[j+1] > neighbourhood[j+2];

    always_ff @(posedge clk) begin
      if (clear) begin
        stage1_ref[j] <= '0;
        stage1_level[j] <= '0;
        stage1_floor[j] <= 1'b0;
        stage1_shape[j] <= 1'b0;
      end else begin
        stage1_ref[j] <= first_term[j] + second_term[j];
        stage1_level[j] <= neighbourhood[j+1];
        stage1_floor[j] <= neighbourhood[j+1] >= minimum_q;
        stage1_shape[j] <= rising[j] && falling[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_valid <= 1'b0;
      stage1_pair <= '0;
    end else begin
      stage1_valid <= judge_valid;
      stage1_pair <= judge_pair;
    end
  end

  // scale by shift and add, taking two bits of it per part
  logic stage2_valid;
  logic [PAIR_W-1:0] stage2_pair;
  logic signed [REF_W-1:0] stage2_ref [LANES];
  logic signed [PART_W-1:0] stage2_triple [LANES];
  logic signed [Y_W-1:0] stage2_level [LANES];
  logic stage2_floor [LANES];
  logic stage2_shape [LANES];

  logic stage3_valid;
  logic [PAIR_W-1:0] stage3_pair;
  logic signed [HALF_W-1:0] stage3_half [LANES][2];
  logic signed [Y_W-1:0] stage3_level [LANES];
  logic stage3_floor [LANES];
  logic stage3_shape [LANES];

  logic signed [PRODUCT_W-1:0] level_scaled [LANES];
  logic signed [PRODUCT_W-1:0] ref_scaled [LANES];
  logic detected [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_scale
    logic signed [PART_W-1:0] part [4];

    for (genvar b = 0; b < 4; b++) begin : g_part
      always_comb begin
        case (scale_q[2*b +: 2])
          2'd0: part[b] = '0;
          2'd1: part[b] = PART_W'(stage2_ref[j]);
          2'd2: part[b] = PART_W'(stage2_ref[j]) <<< 1;
          default: part[b] = stage2_triple[j];
        endcase
      end
    end

    assign level_scaled[j] = PRODUCT_W'(stage3_level[j]) <<< 9;
    assign ref_scaled[j] = PRODUCT_W'(stage3_half[j][0]) + (PRODUCT_W'(stage3_half[j][1]) <<< 4);
    assign detected[j] = stage3_floor[j] && level_scaled[j] > ref_scaled[j];

    always_ff @(posedge clk) begin
      if (clear) begin
        stage2_ref[j] <= '0;
        stage2_triple[j] <= '0;
        stage2_level[j] <= '0;
        stage2_floor[j] <= 1'b0;
        stage2_shape[j] <= 1'b0;
        stage3_half[j][0] <= '0;
        stage3_half[j][1] <= '0;
        stage3_level[j] <= '0;
        stage3_floor[j] <= 1'b0;
        stage3_shape[j] <= 1'b0;
      end else begin
        stage2_ref[j] <= stage1_ref[j];
        stage2_triple[j] <= PART_W'(stage1_ref[j]) + (PART_W'(stage1_ref[j]) <<< 1);
        stage2_level[j] <= stage1_level[j];
        stage2_floor[j] <= stage1_floor[j];
        stage2_shape[j] <= stage1_shape[j];
        stage3_half[j][0] <= HALF_W'(part[0]) + (HALF_W'(part[1]) <<< 2);
        stage3_half[j][1] <= HALF_W'(part[2]) + (HALF_W'(part[3]) <<< 2);
        stage3_level[j] <= stage2_level[j];
        stage3_floor[j] <= stage2_floor[j];
        stage3_shape[j] <= stage2_shape[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
      stage2_pair <= '0;
      stage3_valid <= 1'b0;
      stage3_pair <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_pair <= stage1_pair;
      stage3_valid <= stage2_valid;
      stage3_pair <= stage2_pair;
    end
  end

  // Two adjacent bins are never both peaks, because y[i] > y[i+1] and
  // y[i+1] >= y[i] exclude each other. The shape test alone therefore picks
  // the pair's one candidate, off the path of the scaled comparison.
  logic stage4_valid;
  logic stage4_last;
  logic [LANES-1:0] stage4_detected;
  logic [LANES-1:0] stage4_shape;
  logic [BIN_INDEX_W-1:0] stage4_bin;
  logic [15:0] stage4_level;
  logic candidate;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage4_valid <= 1'b0;
      stage4_last <= 1'b0;
      stage4_detected <= '0;
      stage4_shape <= '0;
      stage4_bin <= '0;
      stage4_level <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_last <= stage3_valid && stage3_pair == PAIR_W'(PAIRS - 1);
      stage4_detected <= {detected[1], detected[0]};
      stage4_shape <= {stage3_shape[1], stage3_shape[0]};
      stage4_bin <= {stage3_pair, stage3_shape[1]};
      stage4_level <= stage3_shape[1] ? stage3_level[1][15:0] : stage3_level[0][15:0];
    end
  end

  assign candidate = stage4_valid && (stage4_detected & stage4_shape) != '0;

  // top four, ties kept in bin order
  logic [9:0] best_bin [PEAKS];
  logic [15:0] best_level [PEAKS];
  logic [PEAKS:1] stays;

  for (genvar k = 0; k < PEAKS; k++) begin : g_rank
    logic [9:0] incoming_bin;
    logic [15:0] incoming_level;

    assign stays[k+1] = peak_count > k && best_level[k] >= stage4_level;

    if (k == 0) begin : g_head
      assign incoming_bin = stage4_bin;
      assign incoming_level = stage4_level;
    end else begin : g_tail
      assign incoming_bin = stays[k] ? stage4_bin : best_bin[k-1];
      assign incoming_level = stays[k] ? stage4_level : best_level[k-1];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        best_bin[k] <= '0;
        best_level[k] <= '0;
      end else if (candidate && !stays[k+1]) begin
        best_bin[k] <= incoming_bin;
        best_level[k] <= incoming_level;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      peak_count <= '0;
    end else if (candidate && peak_count != 3'(PEAKS)) begin
      peak_count <= peak_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      detections <= '0;
      done <= 1'b0;
    end else begin
      if (stage4_valid) begin
        detections <= detections + stage4_detected[0] + stage4_detected[1];
      end
      done <= stage4_last;
    end
  end

  for (genvar k = 0; k < PEAKS; k++) begin : g_outputs
    assign peak_bin[k*10 +: 10] = best_bin[k];
    assign peak_y[k*16 +: 16] = best_level[k];
  end

endmodule
