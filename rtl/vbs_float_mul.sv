module vbs_float_mul (
  input  logic               clk,
  input  logic signed [15:0] a_man,
  input  logic signed [9:0]  a_exp,
  input  logic               a_zero,
  input  logic signed [15:0] b_man,
  input  logic signed [9:0]  b_exp,
  input  logic               b_zero,
  input  logic signed [9:0]  offset,
  output logic signed [15:0] man_next,
  output logic signed [9:0]  exp_next,
  output logic               zero_next,
  output logic signed [15:0] man,
  output logic signed [9:0]  exp,
  output logic signed [9:0]  offset_exp,
  output logic               zero,
  output logic               previous_exp_kept,
  output logic [3:0]         previous_shift,
  output logic [3:0]         shift
);

  logic [16:0] b_ext;
  logic [31:0] row [0:8];
  logic [31:0] sum_a;
  logic [31:0] carry_a;
  logic [31:0] sum_b;
  logic [31:0] carry_b;
  logic [31:0] sum_c;
  logic [31:0] carry_c;
  logic [31:0] sum_d;
  logic [31:0] carry_d;
  logic [31:0] sum_e;
  logic [31:0] carry_e;
  logic [31:0] sum_f;
  logic [31:0] carry_f;
  logic [31:0] tree_0;
  logic [31:0] tree_1;
  logic signed [9:0] exp_1;
  logic signed [9:0] offset_1;
  logic zero_1;
  logic [31:0] sum_g;
  logic [31:0] carry_g;
  logic signed [31:0] product;
  logic signed [9:0] exp_2;
  logic signed [9:0] offset_2;
  logic zero_2;
  logic [1:0] extra;
  logic signed [9:0] offset_next;
  logic signed [10:0] drop [4];
  logic signed [10:0] rise [4];
  logic [3:0] leads_by;
  logic previous_leads;
  logic [3:0] previous_shift_by [4];
  logic [3:0] shift_by [4];

  // radix-4 booth partial products of a_man by b_man
  assign b_ext = {b_man, 1'b0};

  always_comb begin
    row[8] = '0;
    for (int j = 0; j < 8; j++) begin
      logic one;
      logic two;
      logic neg;
      logic [16:0] magnitude;
      one = b_ext[2 * j + 1] ^ b_ext[2 * j];
      two = (b_ext[2 * j + 2] & ~b_ext[2 * j + 1] & ~b_ext[2 * j]) | (~b_ext[2 * j + 2] & b_ext[2 * j + 1] & b_ext[2 * j]);
      neg = b_ext[2 * j + 2];
      magnitude = ({17{one}} & {a_man[15], a_man}) | ({17{two}} & {a_man, 1'b0});
      magnitude = magnitude ^ {17{neg}};
      row[j] = {{15{magnitude[16]}}, magnitude} << (2 * j);
      row[8][2 * j] = neg;
    end
  end

  // four carry-save levels, nine rows to two
  always_comb begin
    sum_a = row[0] ^ row[1] ^ row[2];
    carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum_b = row[3] ^ row[4] ^ row[5];
    carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    sum_c = row[6] ^ row[7] ^ row[8];
    carry_c = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
    sum_d = sum_a ^ carry_a ^ sum_b;
    carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_e = carry_b ^ sum_c ^ carry_c;
    carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
    sum_f = sum_d ^ carry_d ^ sum_e;
    carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
    sum_g = sum_f ^ carry_f ^ carry_e;
    carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;
  end

  always_ff @(posedge clk) begin
    tree_0 <= sum_g;
    tree_1 <= carry_g;
    exp_1 <= a_exp + b_exp + 10'sd13;
    offset_1 <= a_exp + b_exp + offset + 10'sd13;
    zero_1 <= a_zero | b_zero;
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    product <= tree_0 + tree_1;
    exp_2 <= exp_1;
    offset_2 <= offset_1;
    zero_2 <= zero_1;
  end

  // normalize: the product of two normalized mantissas needs a shift of 13 to 16
  always_comb begin
    if (product[31] != product[30]) begin
      extra = 2'd3;
    end else if (product[30] != product[29]) begin
      extra = 2'd2;
    end else if (product[29] != product[28]) begin
      extra = 2'd1;
    end else begin
      extra = 2'd0;
    end
  end

  always_comb begin
    case (extra)
      2'd3: man_next = product[31:16];
      2'd2: man_next = product[30:15];
      2'd1: man_next = product[29:14];
      default: man_next = product[28:13];
    endcase
  end

  assign previous_leads = leads_by[extra];
  assign exp_next = exp_2 + 10'(extra);
  assign offset_next = offset_2 + 10'(extra);
  assign zero_next = zero_2;

  // alignment of this result against the previous one, for the subtractor that
  // follows, worked out for each normalizing shift before it is known. A shift of 15
  // leaves only sign bits, so it stands for every larger one. A zero has a zero
  // mantissa, so only its partner's shift and exponent need care.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      drop[n] = 11'(exp) - 11'(exp_2) - 11'(n);
      rise[n] = 11'(exp_2) + 11'(n) - 11'(exp);
      leads_by[n] = !drop[n][10];
      previous_shift_by[n] = (rise[n] > 11'sd15) ? 4'd15 : rise[n][3:0];
      shift_by[n] = (drop[n] > 11'sd15) ? 4'd15 : drop[n][3:0];
    end
  end

  always_ff @(posedge clk) begin
    man <= man_next;
    exp <= exp_next;
    offset_exp <= offset_next;
    zero <= zero_next;
    previous_exp_kept <= zero_2 || (!zero && previous_leads);
    previous_shift <= (zero || zero_2 || previous_leads) ? 4'd0 : previous_shift_by[extra];
    shift <= (zero || zero_2 || !previous_leads) ? 4'd0 : shift_by[extra];
  end

endmodule
