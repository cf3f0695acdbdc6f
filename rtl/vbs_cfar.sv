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

  // settings, the scale decoded to one-hot multiples of each bit pair, one
  // copy a lane to halve the fanout of the selects
  logic [3:0] select_once [LANES];
  logic [3:0] select_twice [LANES];
  logic [3:0] select_thrice [LANES];
  logic signed [Y_W-1:0] minimum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LANES; j++) begin
        select_once[j] <= '0;
        select_twice[j] <= '0;
        select_thrice[j] <= '0;
      end
      minimum_q <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        for (int b = 0; b < 4; b++) begin
          select_once[j][b] <= scale[2*b +: 2] == 2'd1;
          select_twice[j][b] <= scale[2*b +: 2] == 2'd2;
          select_thrice[j][b] <= scale[2*b +: 2] == 2'd3;
        end
      end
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

  // right window steps, bins entering less bins leaving
  logic signed [Y_W+1:0] right_step [LANES];

  always_ff @(posedge clk) begin
    if (clear) begin
      right_step[0] <= '0;
      right_step[1] <= '0;
    end else begin
      right_step[0] <= (Y_W+2)'(bin_line[1][1]) + (Y_W+2)'(bin_line[0][0])
                     - (Y_W+2)'(bin_line[LEAVE_TAP+1][1]) - (Y_W+2)'(bin_line[LEAVE_TAP][0]);
      right_step[1] <= (Y_W+2)'(bin_line[0][0]) + (Y_W+2)'(bin_line[0][1])
                     - (Y_W+2)'(bin_line[LEAVE_TAP][0]) - (Y_W+2)'(bin_line[LEAVE_TAP][1]);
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
  logic [LANES-1:0] last_bin;

  assign judge_valid = bin_valid[JUDGE_TAP];
  assign next_pair = judge_pair + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      judge_pair <= '0;
      for (int j = 0; j < LANES; j++) begin
        right_only[j] <= j < EDGE;
        left_only[j] <= j > BINS - 1 - EDGE;
        last_bin[j] <= j == BINS - 1;
      end
    end else if (judge_valid) begin
      judge_pair <= next_pair;
      for (int j = 0; j < LANES; j++) begin
        right_only[j] <= LANES * next_pair + j < EDGE;
        left_only[j] <= LANES * next_pair + j > BINS - 1 - EDGE;
        last_bin[j] <= LANES * next_pair + j == BINS - 1;
      end
    end
  end

  // The left window of bin i is the right window of bin i - 21. Bin 0 needs
  // no rising exception, because its left neighbour reads as the zero padding
  // and a detected bin is never negative.
  logic signed [Y_W-1:0] neighbourhood [LANES+2];
  logic signed [SUM_W-1:0] left_sum [LANES];

  assign neighbourhood[0] = bin_line[JUDGE_TAP+1][1];
  assign neighbourhood[1] = bin_line[JUDGE_TAP][0];
  assign neighbourhood[2] = bin_line[JUDGE_TAP][1];
  assign neighbourhood[3] = bin_line[JUDGE_TAP-1][0];
  assign left_sum[0] = odd_history[ODD_LEFT_TAP];
  assign left_sum[1] = even_history[EVEN_LEFT_TAP];

  // reference and neighbour tests
  logic signed [REF_W-1:0] both_sides [LANES];
  logic rising [LANES];
  logic falling [LANES];

  logic stage1_valid;
  logic [PAIR_W-1:0] stage1_pair;
  logic signed [REF_W-1:0] stage1_ref [LANES];
  logic signed [Y_W-1:0] stage1_level [LANES];
  logic stage1_floor [LANES];
  logic stage1_shape [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_judge
    assign both_sides[j] = REF_W'(left_sum[j]) + REF_W'(right_sum[j]);
    assign rising[j] = neighbourhood[j+1] >= neighbourhood[j];
    assign falling[j] = last_bin[j] || neighbourhood[j+1] > neighbourhood[j+2];

    always_ff @(posedge clk) begin
      if (clear) begin
        stage1_ref[j] <= '0;
        stage1_level[j] <= '0;
        stage1_floor[j] <= 1'b0;
        stage1_shape[j] <= 1'b0;
      end else begin
        if (right_only[j]) begin
          stage1_ref[j] <= REF_W'(right_sum[j]) <<< 1;
        end else if (left_only[j]) begin
          stage1_ref[j] <= REF_W'(left_sum[j]) <<< 1;
        end else begin
          stage1_ref[j] <= both_sides[j];
        end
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

  logic stage4_valid;
  logic [PAIR_W-1:0] stage4_pair;
  logic signed [PRODUCT_W-1:0] stage4_ref [LANES];
  logic signed [Y_W-1:0] stage4_level [LANES];
  logic stage4_floor [LANES];
  logic stage4_shape [LANES];

  logic signed [PRODUCT_W-1:0] level_scaled [LANES];
  logic detected [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_scale
    logic signed [PART_W-1:0] part [4];

    for (genvar b = 0; b < 4; b++) begin : g_part
      assign part[b] = (select_once[j][b] ? PART_W'(stage2_ref[j]) : '0)
                     | (select_twice[j][b] ? PART_W'(stage2_ref[j]) <<< 1 : '0)
                     | (select_thrice[j][b] ? stage2_triple[j] : '0);
    end

    assign level_scaled[j] = PRODUCT_W'(stage4_level[j]) <<< 9;
    assign detected[j] = stage4_floor[j] && level_scaled[j] > stage4_ref[j];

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
        stage4_ref[j] <= '0;
        stage4_level[j] <= '0;
        stage4_floor[j] <= 1'b0;
        stage4_shape[j] <= 1'b0;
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
        stage4_ref[j] <= PRODUCT_W'(stage3_half[j][0]) + (PRODUCT_W'(stage3_half[j][1]) <<< 4);
        stage4_level[j] <= stage3_level[j];
        stage4_floor[j] <= stage3_floor[j];
        stage4_shape[j] <= stage3_shape[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
      stage2_pair <= '0;
      stage3_valid <= 1'b0;
      stage3_pair <= '0;
      stage4_valid <= 1'b0;
      stage4_pair <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_pair <= stage1_pair;
      stage3_valid <= stage2_valid;
      stage3_pair <= stage2_pair;
      stage4_valid <= stage3_valid;
      stage4_pair <= stage3_pair;
    end
  end

  // Two adjacent bins are never both peaks, because y[i] > y[i+1] and
  // y[i+1] >= y[i] exclude each other. The shape test alone therefore picks
  // the pair's one candidate, off the path of the scaled comparison.
  logic stage5_valid;
  logic stage5_last;
  logic [LANES-1:0] stage5_detected;
  logic [LANES-1:0] stage5_shape;
  logic [BIN_INDEX_W-1:0] stage5_bin;
  logic [15:0] stage5_level;
  logic [15:0] next_level;
  logic candidate;

  assign next_level = stage4_shape[1] ? stage4_level[1][15:0] : stage4_level[0][15:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
      stage5_detected <= '0;
      stage5_shape <= '0;
      stage5_bin <= '0;
      stage5_level <= '0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_valid && stage4_pair == PAIR_W'(PAIRS - 1);
      stage5_detected <= {detected[1], detected[0]};
      stage5_shape <= {stage4_shape[1], stage4_shape[0]};
      stage5_bin <= {stage4_pair, stage4_shape[1]};
      stage5_level <= next_level;
    end
  end

  assign candidate = stage5_valid && (stage5_detected & stage5_shape) != '0;

  // top four, ties kept in bin order
  logic [9:0] best_bin [PEAKS];
  logic [15:0] best_level [PEAKS];
  logic [PEAKS-1:0] occupied;
  logic [PEAKS:1] stays;

  // The next candidate is compared a cycle early with every entry that the
  // list can hold after this cycle's insertion, to keep the comparators out
  // of the insertion loop. Entry k then holds at least the candidate when
  // ahead[k] is set.
  logic [PEAKS-1:0] ahead;
  logic [PEAKS-1:0] next_ahead;
  logic [PEAKS-1:0] entry_at_least;
  logic candidate_at_least;

  assign candidate_at_least = stage5_level >= next_level;

  for (genvar k = 0; k < PEAKS; k++) begin : g_rank
    logic [9:0] incoming_bin;
    logic [15:0] incoming_level;
    logic incoming_at_least;

    assign stays[k+1] = occupied[k] && ahead[k];
    assign entry_at_least[k] = best_level[k] >= next_level;

    if (k == 0) begin : g_head
      assign incoming_bin = stage5_bin;
      assign incoming_level = stage5_level;
      assign incoming_at_least = candidate_at_least;
    end else begin : g_tail
      assign incoming_bin = stays[k] ? stage5_bin : best_bin[k-1];
      assign incoming_level = stays[k] ? stage5_level : best_level[k-1];
      assign incoming_at_least = stays[k] ? candidate_at_least : entry_at_least[k-1];
    end

    assign next_ahead[k] = candidate && !stays[k+1] ? incoming_at_least : entry_at_least[k];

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
      ahead <= '0;
      occupied <= '0;
      peak_count <= '0;
    end else begin
      ahead <= next_ahead;
      if (candidate && !occupied[PEAKS-1]) begin
        occupied <= {occupied[PEAKS-2:0], 1'b1};
        peak_count <= peak_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      detections <= '0;
      done <= 1'b0;
    end else begin
      if (stage5_valid) begin
        detections <= detections + stage5_detected[0] + stage5_detected[1];
      end
      done <= stage5_last;
    end
  end

  for (genvar k = 0; k < PEAKS; k++) begin : g_outputs
    assign peak_bin[k*10 +: 10] = best_bin[k];
    assign peak_y[k*16 +: 16] = best_level[k];
  end

endmodule
