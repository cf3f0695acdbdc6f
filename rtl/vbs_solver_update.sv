module vbs_solver_update (
  input  logic               clk,
  input  logic signed [15:0] man,
  input  logic               zero,
  input  logic signed [9:0]  shift,
  input  logic               for_k,
  input  logic [19:0]        a_base,
  input  logic [19:0]        a_low,
  input  logic [19:0]        a_high,
  input  logic [15:0]        k_base,
  input  logic [16:0]        k_low,
  input  logic [15:0]        k_high,
  output logic [19:0]        updated,
  output logic               pass
);

  logic signed [43:0] scaled;
  logic round;
  logic sticky;
  logic signed [25:0] whole;
  logic increment;
  logic far;
  logic [21:0] step_q;
  logic far_q;
  logic increment_q;
  logic [23:0] base_q;
  logic [23:0] low_q;
  logic [23:0] high_q;
  logic [23:0] step;
  logic [23:0] low_inverse;
  logic [23:0] high_inverse;
  logic [23:0] low_sum;
  logic [23:0] low_carry;
  logic [23:0] high_sum;
  logic [23:0] high_carry;
  logic [20:0] total;
  logic [23:0] low_test;
  logic [23:0] high_test;

  // shift is the exponent plus n plus 17, so bits 42:17 of scaled are the integer part
  assign scaled = 44'(man) <<< shift[4:0];
  assign round = scaled[16];
  assign sticky = |scaled[15:0];

  always_comb begin
    if (zero || shift[9]) begin
      whole = '0;
      increment = 1'b0;
    end else if (shift > 10'sd27) begin
      whole = man[15] ? -26'sd33554432 : 26'sd33554431;
      increment = 1'b0;
    end else begin
      whole = scaled[42:17];
      increment = round && (sticky || scaled[17]);
    end
  end

  // a step of 2^21 or more leaves every limit behind, so the tests need only 24 bits
  assign far = (whole[25:21] != {5{whole[25]}});

  always_ff @(posedge clk) begin
    step_q <= whole[21:0];
    far_q <= far;
    increment_q <= increment;
    if (for_k) begin
      base_q <= 24'(k_base);
      low_q <= 24'(signed'(k_low));
      high_q <= 24'(k_high);
    end else begin
      base_q <= 24'(a_base);
      low_q <= 24'(a_low);
      high_q <= 24'(a_high);
    end
  end

  // low holds the lower limit less one, so base + step + increment + ~low is at least
  // zero exactly when the sum reaches the limit; the increment fills the free carry bit
  always_comb begin
    step = 24'(signed'(step_q));
    low_inverse = ~low_q;
    high_inverse = ~high_q;
    low_sum = base_q ^ step ^ low_inverse;
    low_carry = {(base_q[22:0] & step[22:0]) | (base_q[22:0] & low_inverse[22:0]) | (step[22:0] & low_inverse[22:0]), increment_q};
    high_sum = base_q ^ step ^ high_inverse;
    high_carry = {(base_q[22:0] & step[22:0]) | (base_q[22:0] & high_inverse[22:0]) | (step[22:0] & high_inverse[22:0]), increment_q};
    total = {base_q[19:0], 1'b1} + {step[19:0], increment_q};
    low_test = low_sum + low_carry;
    high_test = high_sum + high_carry;
  end

  assign updated = total[20:1];
  assign pass = !far_q && !low_test[23] && high_test[23];

endmodule
