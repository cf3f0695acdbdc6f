module vbs_accum
  import vbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    clear,
  input  logic [4:0]              term_valid,
  input  logic                    term_last,
  input  logic [16:0]             t_ee [LANES],
  input  logic [23:0]             t_iee [LANES],
  input  logic [30:0]             t_iiee [LANES],
  input  logic signed [31:0]      t_er [LANES],
  input  logic signed [38:0]      t_ier [LANES],

  output logic signed [ACC_W-1:0] s_ee,
  output logic signed [ACC_W-1:0] s_iee,
  output logic signed [ACC_W-1:0] s_iiee,
  output logic signed [ACC_W-1:0] s_er,
  output logic signed [ACC_W-1:0] s_ier,
  output logic                    done,
  output logic                    saturated,
  output logic [5:0]              group
);

  localparam int SUMS = 5;
  localparam int LANE_BITS = $clog2(LANES);

  // group totals as signed numbers, the unsigned terms with a zero sign bit
  function automatic int pre_width(input int n);
    case (n)
      0: return 18 + LANE_BITS;
      1: return 25 + LANE_BITS;
      2: return 32 + LANE_BITS;
      3: return 32 + LANE_BITS;
      default: return 39 + LANE_BITS;
    endcase
  endfunction

  // Kogge-Stone sum, written out so that synthesis keeps the log-depth carries
  function automatic logic [ACC_W:0] prefix_sum(input logic [ACC_W:0] a, input logic [ACC_W:0] b);
    logic [ACC_W:0] generate_bits;
    logic [ACC_W:0] propagate_bits;
    logic [ACC_W:0] half_sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    for (int distance = 1; distance <= ACC_W; distance = distance * 2) begin
      for (int i = ACC_W; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return half_sum ^ {generate_bits[ACC_W-1:0], 1'b0};
  endfunction

  logic signed [ACC_W:0] term [SUMS][LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign term[0][j] = (ACC_W+1)'(t_ee[j]);
    assign term[1][j] = (ACC_W+1)'(t_iee[j]);
    assign term[2][j] = (ACC_W+1)'(t_iiee[j]);
    assign term[3][j] = (ACC_W+1)'(t_er[j]);
    assign term[4][j] = (ACC_W+1)'(t_ier[j]);
  end

  logic clear_q;
  logic wipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  assign wipe = rst | clear_q;

  // The five sums are fed at different pipeline depths, so each one stops on
  // its own saturation and the group reported is the smallest of the five.
  logic signed [ACC_W-1:0] sum [SUMS];
  logic [SUMS-1:0]         sat;
  logic [5:0]              count [SUMS];
  logic [SUMS-1:0]         pre_valid;

  for (genvar n = 0; n < SUMS; n++) begin : g_sum
    localparam int W = pre_width(n);

    logic signed [W-1:0] pre_total;
    logic                pre_valid_q;
    logic signed [W-1:0] pre_q;

    // lane pre-add
    always_comb begin
      pre_total = '0;
      for (int j = 0; j < LANES; j++) begin
        pre_total = pre_total + W'(term[n][j]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pre_valid_q <= 1'b0;
        pre_q <= '0;
      end else begin
        pre_valid_q <= term_valid[n];
        pre_q <= pre_total;
      end
    end

    // saturating sum
    logic                    sum_clk;
    logic signed [ACC_W-1:0] sum_q;
    logic                    sat_q;
    logic [5:0]              count_q;
    logic signed [ACC_W-1:0] total;
    logic                    overflow;
    logic signed [ACC_W-1:0] clamp;

    if (W < ACC_W) begin : g_select
      // The upper bits only step by the low carry and the total's sign, so
      // they are chosen from the register and its two neighbours.
      logic [ACC_W:0]       low_full;
      logic [W:0]           low;
      logic [ACC_W-W-1:0]   high;
      logic [ACC_W-W-1:0]   high_up;
      logic [ACC_W-W-1:0]   high_down;
      logic                 carry;
      logic                 negative;
      logic                 high_max;
      logic                 high_min;

      assign low_full = prefix_sum((ACC_W+1)'(sum_q[W-1:0]), (ACC_W+1)'($unsigned(pre_q)));
      assign low = low_full[W:0];
      assign high = sum_q[ACC_W-1:W];
      assign high_up = high + 1'b1;
      assign high_down = high - 1'b1;
      assign carry = low[W];
      assign negative = pre_q[W-1];
      assign high_max = high == {1'b0, {(ACC_W-W-1){1'b1}}};
      assign high_min = high == {1'b1, {(ACC_W-W-1){1'b0}}};
      assign total = {carry == negative ? high : carry ? high_up : high_down, low[W-1:0]};
      assign overflow = (!negative && carry && high_max) || (negative && !carry && high_min);
      assign clamp = {sum_q[ACC_W-1], {(ACC_W-1){~sum_q[ACC_W-1]}}};
    end else if (W == ACC_W) begin : g_exact
      logic [ACC_W:0] full;
      assign full = prefix_sum({1'b0, sum_q}, {1'b0, pre_q});
      assign total = full[ACC_W-1:0];
      assign overflow = sum_q[ACC_W-1] == pre_q[ACC_W-1] && total[ACC_W-1] != sum_q[ACC_W-1];
      assign clamp = {sum_q[ACC_W-1], {(ACC_W-1){~sum_q[ACC_W-1]}}};
    end else begin : g_wide
      // three lanes: a group total can pass 2^39, so the add takes one more bit
      logic signed [ACC_W:0] wide;
      assign wide = prefix_sum({sum_q[ACC_W-1], sum_q}, pre_q);
      assign total = wide[ACC_W-1:0];
      assign overflow = wide[ACC_W] != wide[ACC_W-1];
      assign clamp = {wide[ACC_W], {(ACC_W-1){~wide[ACC_W]}}};
    end

    vbs_clock_gate u_sum_gate (
      .clk(clk),
      .enable(clear_q | (pre_valid_q & ~sat_q)),
      .reset(rst),
      .scan_en(scan_en),
      .gclk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (wipe) begin
        sum_q <= '0;
        sat_q <= 1'b0;
        count_q <= '0;
      end else begin
        sum_q <= overflow ? clamp : total;
        sat_q <= overflow;
        count_q <= count_q + 6'd1;
      end
    end

    assign sum[n] = sum_q;
    assign sat[n] = sat_q;
    assign count[n] = count_q;
    assign pre_valid[n] = pre_valid_q;
  end

  // first saturating group, a count stops one past its group
  logic [5:0] candidate_q [SUMS];
  logic [5:0] first_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < SUMS; n++) begin
        candidate_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < SUMS; n++) begin
        candidate_q[n] <= sat[n] ? count[n] - 6'd1 : 6'(GROUPS - 1);
      end
    end
  end

  always_comb begin
    first_group = candidate_q[0];
    for (int n = 1; n < SUMS; n++) begin
      if (candidate_q[n] < first_group) begin
        first_group = candidate_q[n];
      end
    end
  end

  logic       last_q;
  logic [2:0] added_q;
  logic       saturated_q;
  logic [5:0] group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
      added_q <= '0;
      saturated_q <= 1'b0;
      group_q <= '0;
    end else begin
      last_q <= term_valid[4] && term_last;
      added_q <= {added_q[1:0], pre_valid[4] && last_q};
      saturated_q <= |sat;
      group_q <= first_group;
    end
  end

  assign s_ee = sum[0];
  assign s_iee = sum[1];
  assign s_iiee = sum[2];
  assign s_er = sum[3];
  assign s_ier = sum[4];
  // a pass without saturation is done as soon as its last group is added
  assign done = (added_q[0] && !(|sat)) || (added_q[2] && saturated_q);
  assign saturated = saturated_q;
  assign group = group_q;

endmodule
