module vbs_float_sub (
  input  logic               clk,
  input  logic signed [15:0] a_man,
  input  logic signed [9:0]  a_exp,
  input  logic signed [15:0] b_man,
  input  logic signed [9:0]  b_exp,
  input  logic               a_exp_kept,
  input  logic [3:0]         a_shift,
  input  logic [3:0]         b_shift,
  output logic               negative,
  output logic signed [15:0] man_next,
  output logic signed [9:0]  exp_next,
  output logic               zero_next,
  output logic signed [15:0] man,
  output logic signed [9:0]  exp,
  output logic               zero
);

  logic signed [15:0] a_aligned;
  logic signed [15:0] b_aligned;
  logic signed [9:0] common_exp;
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [9:0] exp_q;
  logic signed [16:0] difference;
  logic [15:0] sign_change;
  logic signed [16:0] difference_q;
  logic [3:0] nibble;
  logic [4:0] coarse;
  logic [4:0] coarse_q;
  logic [2:0] nibbles;
  logic [4:0] exp_low_q;
  logic [4:0] exp_high_q;
  logic [4:0] exp_high_less_q;
  logic [5:0] exp_low;
  logic diff_zero_q;
  logic [34:0] extended;
  logic [18:0] window;
  logic [2:0] window_change;
  logic [1:0] fine;

  // align to the larger exponent; a zero operand has a zero mantissa and no shift
  // on the other one
  assign a_aligned = a_man >>> a_shift;
  assign b_aligned = b_man >>> b_shift;
  assign common_exp = a_exp_kept ? a_exp : b_exp;

  always_ff @(posedge clk) begin
    a_q <= a_aligned;
    b_q <= b_aligned;
    exp_q <= common_exp;
  end

  // subtract, and find the first nibble that holds a sign change
  assign difference = 17'(a_q) - 17'(b_q);
  assign sign_change = difference[16:1] ^ difference[15:0];

  always_comb begin
    nibble[3] = |sign_change[15:12];
    nibble[2] = |sign_change[11:8];
    nibble[1] = |sign_change[7:4];
    nibble[0] = |sign_change[3:0];
    coarse[0] = nibble[3];
    coarse[1] = !nibble[3] && nibble[2];
    coarse[2] = !nibble[3] && !nibble[2] && nibble[1];
    coarse[3] = !nibble[3] && !nibble[2] && !nibble[1] && nibble[0];
    coarse[4] = !(|nibble);
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
    coarse_q <= coarse;
    exp_low_q <= 5'(exp_q + 10'sd1);
    exp_high_q <= 5'((exp_q + 10'sd1) >>> 5);
    exp_high_less_q <= 5'((exp_q - 10'sd31) >>> 5);
    diff_zero_q <= (difference == '0);
  end

  // normalize, first by whole nibbles, then by up to three bits
  always_comb begin
    extended = {difference_q, 18'd0};
    window = '0;
    for (int c = 0; c < 5; c++) begin
      window = window | ({19{coarse_q[c]}} & extended[34 - 4 * c -: 19]);
    end
    window_change = window[18:16] ^ window[17:15];
    if (window_change[2]) begin
      fine = 2'd0;
    end else if (window_change[1]) begin
      fine = 2'd1;
    end else if (window_change[0]) begin
      fine = 2'd2;
    end else begin
      fine = 2'd3;
    end
    case (fine)
      2'd0: man_next = window[18:3];
      2'd1: man_next = window[17:2];
      2'd2: man_next = window[16:1];
      default: man_next = window[15:0];
    endcase
  end

  // the exponent drops by the shift, at most 16, so its upper half takes a borrow only
  assign nibbles = {coarse_q[4], coarse_q[3] | coarse_q[2], coarse_q[3] | coarse_q[1]};
  assign exp_low = {1'b0, exp_low_q} - {1'b0, nibbles, 2'b00} - 6'(fine);
  assign exp_next = {exp_low[5] ? exp_high_less_q : exp_high_q, exp_low[4:0]};
  assign zero_next = diff_zero_q;
  assign negative = difference_q[16];

  always_ff @(posedge clk) begin
    man <= man_next;
    exp <= exp_next;
    zero <= zero_next;
  end

endmodule
