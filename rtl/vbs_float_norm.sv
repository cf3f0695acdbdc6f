module vbs_float_norm (
  input  logic               clk,
  input  logic signed [40:0] x,
  input  logic signed [9:0]  x_exp,
  output logic signed [15:0] man_next,
  output logic signed [9:0]  exp_next,
  output logic               zero_next,
  output logic signed [15:0] man,
  output logic signed [9:0]  exp,
  output logic               zero
);

  logic signed [40:0] x_q;
  logic signed [9:0] x_exp_q;
  logic [39:0] sign_change;
  logic [5:0] count;
  logic signed [40:0] value_q;
  logic [5:0] coarse_q;
  logic [7:0] fine_q;
  logic signed [9:0] exp_q;
  logic zero_q;
  logic [62:0] extended;
  logic [22:0] window;
  logic [15:0] fine_shifted;

  always_ff @(posedge clk) begin
    x_q <= x;
    x_exp_q <= x_exp;
  end

  // leading sign count
  always_comb begin
    sign_change = x_q[40:1] ^ x_q[39:0];
    count = 6'd40;
    for (int i = 0; i < 40; i++) begin
      if (sign_change[i]) begin
        count = 6'(39 - i);
      end
    end
  end

  // the shift is kept as one-hot bytes and bits, which keeps the select fan-out low
  always_ff @(posedge clk) begin
    value_q <= x_q;
    coarse_q <= 6'b1 << count[5:3];
    fine_q <= 8'b1 << count[2:0];
    exp_q <= x_exp_q + 10'sd25 - 10'(count);
    zero_q <= (x_q == '0);
  end

  // shift the leading sign bit to bit 15
  assign extended = {value_q, 22'd0};

  always_comb begin
    window = '0;
    for (int c = 0; c < 6; c++) begin
      window = window | ({23{coarse_q[c]}} & extended[62 - 8 * c -: 23]);
    end
    fine_shifted = '0;
    for (int f = 0; f < 8; f++) begin
      fine_shifted = fine_shifted | ({16{fine_q[f]}} & window[22 - f -: 16]);
    end
  end

  assign man_next = fine_shifted;
  assign exp_next = exp_q;
  assign zero_next = zero_q;

  always_ff @(posedge clk) begin
    man <= man_next;
    exp <= exp_next;
    zero <= zero_next;
  end

endmodule
