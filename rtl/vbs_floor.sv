module vbs_floor
  import vbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     clear,
  input  logic                     in_valid,
  input  logic                     in_last,
  input  logic [8:0]               in_pair,
  input  logic [BIN_W*LANES-1:0]   in_data,

  output logic                     done,
  output logic [F_W-1:0]           f,
  output logic [19:0]              floor_shifted,
  output logic signed [32:0]       m0c,
  output logic signed [39:0]       m1c
);

  localparam int GROUP_W = BIN_W + $clog2(LANES);
  localparam int M0_W = 23;
  localparam int PREFIX_W = M0_W + $clog2(GROUPS);
  localparam int WEIGHTED_W = 24;

  // the sums only move during pass 1 and its finish
  logic floor_clk;
  logic valid_q;
  logic group_valid_q;
  logic sum_last_q;
  logic [3:0] finish_q;

  vbs_clock_gate u_floor_gate (
    .clk(clk),
    .enable(clear | in_valid | valid_q | group_valid_q | sum_last_q | (|finish_q)),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(floor_clk)
  );

  // bins sorted into the near window and the floor window
  logic [BIN_W-1:0] near_bin_q [LANES];
  logic [BIN_W-1:0] far_bin_q [LANES];
  logic             near_group_q;
  logic             last_q;

  always_ff @(posedge floor_clk) begin
    if (rst || clear) begin
      for (int j = 0; j < LANES; j++) begin
        near_bin_q[j] <= '0;
        far_bin_q[j] <= '0;
      end
      valid_q <= 1'b0;
      near_group_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        near_bin_q[j] <= in_valid && 32'(in_pair) * LANES + j < NEAR_BINS ? in_data[BIN_W*j +: BIN_W] : '0;
        far_bin_q[j] <= in_valid && 32'(in_pair) * LANES + j >= FLOOR_FIRST ? in_data[BIN_W*j +: BIN_W] : '0;
      end
      valid_q <= in_valid;
      near_group_q <= in_valid && 32'(in_pair) * LANES < NEAR_BINS;
      last_q <= in_valid && in_last;
    end
  end

  // group totals
  logic [GROUP_W-1:0]    near_total;
  logic [GROUP_W-1:0]    far_total;
  logic [GROUP_W+1:0]    weighted_total;
  logic [GROUP_W-1:0]    near_group_total_q;
  logic [GROUP_W-1:0]    far_group_total_q;
  logic [GROUP_W+1:0]    weighted_group_total_q;
  logic                  near_valid_q;
  logic                  group_last_q;

  always_comb begin
    near_total = '0;
    far_total = '0;
    weighted_total = '0;
    for (int j = 0; j < LANES; j++) begin
      near_total = near_total + GROUP_W'(near_bin_q[j]);
      far_total = far_total + GROUP_W'(far_bin_q[j]);
      weighted_total = weighted_total + (GROUP_W+2)'(j) * (GROUP_W+2)'(near_bin_q[j]);
    end
  end

  always_ff @(posedge floor_clk) begin
    if (rst || clear) begin
      near_group_total_q <= '0;
      far_group_total_q <= '0;
      weighted_group_total_q <= '0;
      group_valid_q <= 1'b0;
      near_valid_q <= 1'b0;
      group_last_q <= 1'b0;
    end else begin
      near_group_total_q <= near_total;
      far_group_total_q <= far_total;
      weighted_group_total_q <= weighted_total;
      group_valid_q <= valid_q;
      near_valid_q <= valid_q && near_group_q;
      group_last_q <= last_q;
    end
  end

  // Sum of i*b[i] without a multiplier: with G_n the total of group n and
  // P_n the sum of the groups before it, the sum of n*G_n over the N near
  // groups is (N-1)*M0 minus the sum of P_n. The bin offsets inside a group
  // are added separately.
  logic [M0_W-1:0]       m0_q;
  logic [PREFIX_W-1:0]   prefix_q;
  logic [WEIGHTED_W-1:0] weighted_q;
  logic [F_W-1:0]        floor_sum_q;

  always_ff @(posedge floor_clk) begin
    if (rst || clear) begin
      m0_q <= '0;
      prefix_q <= '0;
      weighted_q <= '0;
      floor_sum_q <= '0;
      sum_last_q <= 1'b0;
    end else begin
      if (near_valid_q) begin
        m0_q <= m0_q + M0_W'(near_group_total_q);
        prefix_q <= prefix_q + PREFIX_W'(m0_q);
        weighted_q <= weighted_q + WEIGHTED_W'(weighted_group_total_q);
      end
      if (group_valid_q) begin
        floor_sum_q <= floor_sum_q + F_W'(far_group_total_q);
      end
      sum_last_q <= group_last_q;
    end
  end

  // corrected moments
  logic                 finish_clk;
  logic [PREFIX_W-1:0]  scaled_q;
  logic [PREFIX_W-1:0]  moment_q;
  logic signed [32:0]   m0c_q;
  logic [29:0]          m1_q;
  logic signed [39:0]   floor_moment_q;
  logic signed [39:0]   m1c_q;
  logic [F_W-1:0]       f_q;

  always_ff @(posedge floor_clk) begin
    if (rst || clear) begin
      finish_q <= '0;
    end else begin
      finish_q <= {finish_q[2:0], sum_last_q};
    end
  end

  // Every stage loads on each of the four finish edges. The sums are still
  // by then, so a stage repeats its value once its inputs are final.
  vbs_clock_gate u_finish_gate (
    .clk(clk),
    .enable(sum_last_q | (|finish_q[2:0])),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (rst) begin
      scaled_q <= '0;
      moment_q <= '0;
      m0c_q <= '0;
      f_q <= '0;
      m1_q <= '0;
      floor_moment_q <= '0;
      m1c_q <= '0;
    end else begin
      scaled_q <= PREFIX_W'(m0_q) * PREFIX_W'(GROUPS - 1);
      moment_q <= scaled_q - prefix_q;
      m0c_q <= (33'(m0_q) << 8) - (33'(floor_sum_q) << 7);
      f_q <= floor_sum_q;
      m1_q <= 30'(moment_q) * 30'(LANES) + 30'(weighted_q);
      floor_moment_q <= (40'(f_q) << 6) - (40'(f_q) << 13);
      m1c_q <= (40'(m1_q) << 8) + floor_moment_q;
    end
  end

  assign done = finish_q[3];
  assign f = f_q;
  assign floor_shifted = f_q[F_W-1:4];
  assign m0c = m0c_q;
  assign m1c = m1c_q;

endmodule
