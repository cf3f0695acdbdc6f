module vbs_float_recip (
  input  logic               clk,
  input  logic               take,
  input  logic signed [15:0] a_man,
  input  logic signed [9:0]  a_exp,
  output logic signed [15:0] man_next,
  output logic signed [9:0]  exp
);

  logic loading;
  logic [14:0] divisor;
  logic signed [9:0] operand_exp;
  logic exact;
  logic [15:0] first_remainder;
  logic [16:0] divisor_3;
  logic [14:0] remainder;
  logic [11:0] quotient;
  logic [16:0] shifted;
  logic [17:0] trial_1;
  logic [17:0] trial_2;
  logic [17:0] trial_3;
  logic choose_3;
  logic choose_2;
  logic choose_1;
  logic choose_0;
  logic [1:0] digit;
  logic [14:0] remainder_next;

  always_ff @(posedge clk) begin
    loading <= take;
    if (take) begin
      divisor <= a_man[14:0];
      operand_exp <= a_exp;
      exact <= (a_man == 16'sh4000);
    end
  end

  // for m above 2^14 the normalized floor(2^30 / m) is floor(2^29 / m), whose top bit
  // is known, so seven radix-4 steps give the rest. m = 2^14 starts from a zero
  // remainder, which yields 2^14 at one exponent higher.
  assign first_remainder = 16'h8000 - {1'b0, divisor};

  always_ff @(posedge clk) begin
    divisor_3 <= 17'(divisor) + {1'b0, divisor, 1'b0};
    exp <= exact ? ~operand_exp - 10'sd27 : ~operand_exp - 10'sd28;
  end

  // radix-4 restoring step, every cycle; the result is taken on the seventh. The trial
  // subtractions are split in three, each upper part worked out for both borrows.
  function automatic logic [17:0] trial(input logic [16:0] x, input logic [16:0] y);
    logic [6:0] low;
    logic [6:0] middle [2];
    logic [5:0] high [2];
    logic [6:0] middle_taken;
    low = 7'(x[5:0]) - 7'(y[5:0]);
    for (int borrow = 0; borrow < 2; borrow++) begin
      middle[borrow] = 7'(x[11:6]) - 7'(y[11:6]) - 7'(borrow);
      high[borrow] = 6'(x[16:12]) - 6'(y[16:12]) - 6'(borrow);
    end
    middle_taken = middle[low[6]];
    return {high[middle_taken[6]], middle_taken[5:0], low[5:0]};
  endfunction

  always_comb begin
    shifted = {remainder, 2'b00};
    trial_1 = trial(shifted, 17'(divisor));
    trial_2 = trial(shifted, {1'b0, divisor, 1'b0});
    trial_3 = trial(shifted, divisor_3);

    // the trials fall with the multiple, so their signs give a one-hot choice
    choose_3 = !trial_3[17];
    choose_2 = trial_3[17] && !trial_2[17];
    choose_1 = trial_2[17] && !trial_1[17];
    choose_0 = trial_1[17];
    digit = {!trial_2[17], !trial_3[17] || (trial_2[17] && !trial_1[17])};
    remainder_next = ({15{choose_3}} & trial_3[14:0])
                   | ({15{choose_2}} & trial_2[14:0])
                   | ({15{choose_1}} & trial_1[14:0])
                   | ({15{choose_0}} & shifted[14:0]);
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      remainder <= first_remainder[14:0] & {15{!exact}};
    end else begin
      remainder <= remainder_next;
    end
    quotient <= {quotient[9:0], digit};
  end

  // the leading one is known, and the seven digits after it fill the rest
  assign man_next = {2'b01, quotient, digit};

endmodule
