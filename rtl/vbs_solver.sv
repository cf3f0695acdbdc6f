module vbs_solver
  import vbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     guess_start,
  input  logic signed [32:0]       m0c,
  input  logic signed [39:0]       m1c,
  input  logic                     step_start,
  input  logic signed [ACC_W-1:0]  s_ee,
  input  logic signed [ACC_W-1:0]  s_iee,
  input  logic signed [ACC_W-1:0]  s_iiee,
  input  logic signed [ACC_W-1:0]  s_er,
  input  logic signed [ACC_W-1:0]  s_ier,
  input  logic [A_W-1:0]           a_in,
  input  logic [K_W-1:0]           k_in,
  input  logic [A_W-1:0]           a_min,
  input  logic [A_W-1:0]           a_max,
  input  logic [K_W-1:0]           k_min,
  input  logic [K_W-1:0]           k_max,
  output logic                     done,
  output logic                     abort,
  output logic [1:0]               cause,
  output logic [A_W-1:0]           a_out,
  output logic [K_W-1:0]           k_out
);

  // a float is {zero, exponent, mantissa}
  localparam int FLOAT_W = 1 + EXP_W + MAN_W;

  // schedule, in cycles after the start pulse
  localparam int STEP_DETERMINANT = 10;
  localparam int STEP_LAST = 27;
  localparam int GUESS_LAST = 19;

  // exponents of the input lsbs
  localparam logic signed [EXP_W-1:0] EXP_EE = -10'sd16;
  localparam logic signed [EXP_W-1:0] EXP_ER = -10'sd14;
  localparam logic signed [EXP_W-1:0] EXP_A = -10'sd4;
  localparam logic signed [EXP_W-1:0] EXP_MOMENT = -10'sd8;

  // the update scales dA by 2^4 and dk by 2^16; 17 more makes its rounding shift start at zero
  localparam logic signed [EXP_W-1:0] OFFSET_A = 10'sd21;
  localparam logic signed [EXP_W-1:0] OFFSET_K = 10'sd33;

  logic busy;
  logic stepping;
  logic [4:0] cycle;
  logic start;
  logic moments_bad;
  logic determinant_bad;
  logic finish;
  logic next_busy;
  logic next_stepping;
  logic [4:0] next_cycle;

  logic pick_ee;
  logic pick_iee;
  logic pick_iiee;
  logic pick_er;
  logic pick_ier;
  logic pick_a;
  logic pick_m0c;
  logic pick_total;
  logic keep_ee;
  logic keep_iee;
  logic keep_iiee;
  logic keep_er;
  logic keep_ier;
  logic keep_nu;
  logic a_from_norm;
  logic a_from_shift;
  logic a_from_sub;
  logic a_from_mul;
  logic a_from_er;
  logic a_from_ier;
  logic a_from_nu;
  logic b_from_norm;
  logic b_from_shift;
  logic b_from_recip;
  logic b_from_ee;
  logic b_from_iee;
  logic b_from_iiee;
  logic a_load;
  logic b_load;
  logic offset_load;
  logic offset_k;
  logic recip_take;
  logic recip_from_mul;
  logic check_determinant;
  logic update_k;
  logic store_a;
  logic store_k;
  logic finish_update;

  logic plan_pick_ee;
  logic plan_pick_iee;
  logic plan_pick_iiee;
  logic plan_pick_er;
  logic plan_pick_ier;
  logic plan_pick_a;
  logic plan_pick_m0c;
  logic plan_pick_total;
  logic plan_keep_ee;
  logic plan_keep_iee;
  logic plan_keep_iiee;
  logic plan_keep_er;
  logic plan_keep_ier;
  logic plan_keep_nu;
  logic plan_a_from_norm;
  logic plan_a_from_shift;
  logic plan_a_from_sub;
  logic plan_a_from_mul;
  logic plan_a_from_er;
  logic plan_a_from_ier;
  logic plan_a_from_nu;
  logic plan_b_from_norm;
  logic plan_b_from_shift;
  logic plan_b_from_recip;
  logic plan_b_from_ee;
  logic plan_b_from_iee;
  logic plan_b_from_iiee;
  logic plan_a_load;
  logic plan_b_load;
  logic plan_offset_load;
  logic plan_offset_k;
  logic plan_recip_take;
  logic plan_recip_from_mul;
  logic plan_check_determinant;
  logic plan_update_k;
  logic plan_store_a;
  logic plan_store_k;
  logic plan_finish_update;

  logic signed [40:0] total;
  logic signed [40:0] norm_x;
  logic signed [EXP_W-1:0] norm_x_exp;
  logic [FLOAT_W-1:0] norm_shift;
  logic [FLOAT_W-1:0] norm_out;
  logic [FLOAT_W-1:0] f_ee;
  logic [FLOAT_W-1:0] f_iee;
  logic [FLOAT_W-1:0] f_iiee;
  logic [FLOAT_W-1:0] f_er;
  logic [FLOAT_W-1:0] f_ier;
  logic [FLOAT_W-1:0] f_nu;
  logic [FLOAT_W-1:0] operand_a;
  logic [FLOAT_W-1:0] operand_b;
  logic [FLOAT_W-1:0] operand_a_next;
  logic [FLOAT_W-1:0] operand_b_next;
  logic signed [EXP_W-1:0] offset;
  logic [FLOAT_W-1:0] mul_next;
  logic [FLOAT_W-1:0] mul_out;
  logic signed [EXP_W-1:0] mul_offset_exp;
  logic mul_previous_exp_kept;
  logic [3:0] mul_previous_shift;
  logic [3:0] mul_shift;
  logic [FLOAT_W-1:0] mul_previous;
  logic sub_negative;
  logic [FLOAT_W-1:0] sub_next;
  logic [FLOAT_W-1:0] sub_out;
  logic signed [MAN_W-1:0] recip_man_in;
  logic signed [EXP_W-1:0] recip_exp_in;
  logic signed [MAN_W-1:0] recip_man_next;
  logic signed [EXP_W-1:0] recip_exp;
  logic [A_W-1:0] a_base;
  logic [K_W-1:0] k_base;
  logic [A_W-1:0] a_low;
  logic [K_W:0] k_low;
  logic [A_W-1:0] updated;
  logic update_pass;
  logic [A_W-1:0] a_value;
  logic [K_W-1:0] k_value;
  logic a_pass;
  logic k_pass;
  logic [A_W-1:0] a_final;
  logic [K_W-1:0] k_final;
  logic final_pass;

  // sequencer
  assign start = !busy && (guess_start || step_start);
  assign moments_bad = (m0c <= 0) || (m1c <= 0);
  assign determinant_bad = check_determinant && (sub_next[FLOAT_W-1] || sub_negative);
  assign finish = (start && guess_start && moments_bad) || determinant_bad || finish_update;

  always_comb begin
    if (start) begin
      next_busy = !(guess_start && moments_bad);
      next_stepping = step_start;
      next_cycle = 5'd1;
    end else begin
      next_busy = busy && !finish;
      next_stepping = stepping;
      next_cycle = cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      stepping <= 1'b0;
      cycle <= '0;
    end else begin
      busy <= next_busy;
      stepping <= next_stepping;
      cycle <= next_busy ? next_cycle : 5'd0;
    end
  end

  // plan of the next cycle; idle selects the first sum, which is cycle 0 of a step
  always_comb begin
    plan_pick_ee = 1'b0;
    plan_pick_iee = 1'b0;
    plan_pick_iiee = 1'b0;
    plan_pick_er = 1'b0;
    plan_pick_ier = 1'b0;
    plan_pick_a = 1'b0;
    plan_pick_m0c = 1'b0;
    plan_pick_total = 1'b0;
    plan_keep_ee = 1'b0;
    plan_keep_iee = 1'b0;
    plan_keep_iiee = 1'b0;
    plan_keep_er = 1'b0;
    plan_keep_ier = 1'b0;
    plan_keep_nu = 1'b0;
    plan_a_from_norm = 1'b0;
    plan_a_from_shift = 1'b0;
    plan_a_from_sub = 1'b0;
    plan_a_from_mul = 1'b0;
    plan_a_from_er = 1'b0;
    plan_a_from_ier = 1'b0;
    plan_a_from_nu = 1'b0;
    plan_b_from_norm = 1'b0;
    plan_b_from_shift = 1'b0;
    plan_b_from_recip = 1'b0;
    plan_b_from_ee = 1'b0;
    plan_b_from_iee = 1'b0;
    plan_b_from_iiee = 1'b0;
    plan_offset_load = 1'b0;
    plan_a_load = 1'b0;
    plan_b_load = 1'b0;
    plan_offset_k = 1'b0;
    plan_recip_take = 1'b0;
    plan_recip_from_mul = 1'b0;
    plan_check_determinant = 1'b0;
    plan_update_k = 1'b0;
    plan_store_a = 1'b0;
    plan_store_k = 1'b0;
    plan_finish_update = 1'b0;

    if (!next_busy) begin
      plan_pick_ee = 1'b1;
    end else if (next_stepping) begin

      // normalize the sums and A, one a cycle
      case (next_cycle)
        5'd1: plan_pick_iiee = 1'b1;
        5'd2: plan_pick_iee = 1'b1;
        5'd3: plan_pick_er = 1'b1;
        5'd4: plan_pick_ier = 1'b1;
        default: plan_pick_a = 1'b1;
      endcase
      plan_keep_ee = (next_cycle == 5'd3);
      plan_keep_iiee = (next_cycle == 5'd4);
      plan_keep_iee = (next_cycle == 5'd5);
      plan_keep_er = (next_cycle == 5'd6);
      plan_keep_ier = (next_cycle == 5'd7);

      // products for D, NA and NU, each pair back to back
      case (next_cycle)
        5'd3: begin
          plan_a_from_norm = 1'b1;
          plan_b_from_shift = 1'b1;
        end
        5'd4: begin
          plan_a_from_shift = 1'b1;
          plan_b_from_shift = 1'b1;
        end
        5'd5: begin
          plan_a_from_shift = 1'b1;
          plan_b_from_iiee = 1'b1;
        end
        5'd6: begin
          plan_a_from_shift = 1'b1;
          plan_b_from_iee = 1'b1;
        end
        5'd7: begin
          plan_a_from_er = 1'b1;
          plan_b_from_iee = 1'b1;
        end
        5'd8: begin
          plan_a_from_ier = 1'b1;
          plan_b_from_ee = 1'b1;
        end

        // D and NA times fA, then X and NU times R
        5'd10: begin
          plan_a_from_sub = 1'b1;
          plan_b_from_norm = 1'b1;
        end
        5'd12: begin
          plan_a_from_sub = 1'b1;
          plan_b_from_norm = 1'b1;
        end
        5'd15: begin
          plan_a_from_mul = 1'b1;
        end
        5'd21: begin
          plan_b_from_recip = 1'b1;
          plan_offset_load = 1'b1;
        end
        5'd22: begin
          plan_a_from_nu = 1'b1;
          plan_offset_load = 1'b1;
          plan_offset_k = 1'b1;
        end
        default: begin
        end
      endcase

      plan_check_determinant = (next_cycle == 5'(STEP_DETERMINANT));
      plan_recip_take = (next_cycle == 5'd13);
      plan_recip_from_mul = 1'b1;
      plan_keep_nu = (next_cycle == 5'd15);
      plan_update_k = (next_cycle == 5'd26);
      plan_store_a = (next_cycle == 5'd26);
      plan_store_k = (next_cycle == 5'(STEP_LAST));
      plan_finish_update = (next_cycle == 5'(STEP_LAST));
    end else begin

      // start guess: M0c + M1c first for the reciprocal, then M0c
      if (next_cycle == 5'd1) begin
        plan_pick_total = 1'b1;
      end else begin
        plan_pick_m0c = 1'b1;
      end
      plan_recip_take = (next_cycle == 5'd3);

      case (next_cycle)
        5'd11: begin
          plan_a_from_norm = 1'b1;
          plan_b_from_recip = 1'b1;
          plan_offset_load = 1'b1;
          plan_offset_k = 1'b1;
        end
        5'd14: begin
          plan_a_from_mul = 1'b1;
          plan_b_from_norm = 1'b1;
          plan_offset_load = 1'b1;
        end
        default: begin
        end
      endcase

      plan_update_k = (next_cycle == 5'd15);
      plan_store_k = (next_cycle == 5'd16);
      plan_store_a = (next_cycle == 5'(GUESS_LAST));
      plan_finish_update = (next_cycle == 5'(GUESS_LAST));
    end

    plan_a_load = plan_a_from_norm || plan_a_from_shift || plan_a_from_sub || plan_a_from_mul || plan_a_from_er || plan_a_from_ier || plan_a_from_nu;
    plan_b_load = plan_b_from_norm || plan_b_from_shift || plan_b_from_recip || plan_b_from_ee || plan_b_from_iee || plan_b_from_iiee;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_ee <= 1'b1;
      pick_iee <= 1'b0;
      pick_iiee <= 1'b0;
      pick_er <= 1'b0;
      pick_ier <= 1'b0;
      pick_a <= 1'b0;
      pick_m0c <= 1'b0;
      pick_total <= 1'b0;
      keep_ee <= 1'b0;
      keep_iee <= 1'b0;
      keep_iiee <= 1'b0;
      keep_er <= 1'b0;
      keep_ier <= 1'b0;
      keep_nu <= 1'b0;
      a_from_norm <= 1'b0;
      a_from_shift <= 1'b0;
      a_from_sub <= 1'b0;
      a_from_mul <= 1'b0;
      a_from_er <= 1'b0;
      a_from_ier <= 1'b0;
      a_from_nu <= 1'b0;
      b_from_norm <= 1'b0;
      b_from_shift <= 1'b0;
      b_from_recip <= 1'b0;
      b_from_ee <= 1'b0;
      b_from_iee <= 1'b0;
      b_from_iiee <= 1'b0;
      offset_load <= 1'b0;
      a_load <= 1'b0;
      b_load <= 1'b0;
      offset_k <= 1'b0;
      recip_take <= 1'b0;
      recip_from_mul <= 1'b0;
      check_determinant <= 1'b0;
      update_k <= 1'b0;
      store_a <= 1'b0;
      store_k <= 1'b0;
      finish_update <= 1'b0;
    end else begin
      pick_ee <= plan_pick_ee;
      pick_iee <= plan_pick_iee;
      pick_iiee <= plan_pick_iiee;
      pick_er <= plan_pick_er;
      pick_ier <= plan_pick_ier;
      pick_a <= plan_pick_a;
      pick_m0c <= plan_pick_m0c;
      pick_total <= plan_pick_total;
      keep_ee <= plan_keep_ee;
      keep_iee <= plan_keep_iee;
      keep_iiee <= plan_keep_iiee;
      keep_er <= plan_keep_er;
      keep_ier <= plan_keep_ier;
      keep_nu <= plan_keep_nu;
      a_from_norm <= plan_a_from_norm;
      a_from_shift <= plan_a_from_shift;
      a_from_sub <= plan_a_from_sub;
      a_from_mul <= plan_a_from_mul;
      a_from_er <= plan_a_from_er;
      a_from_ier <= plan_a_from_ier;
      a_from_nu <= plan_a_from_nu;
      b_from_norm <= plan_b_from_norm;
      b_from_shift <= plan_b_from_shift;
      b_from_recip <= plan_b_from_recip;
      b_from_ee <= plan_b_from_ee;
      b_from_iee <= plan_b_from_iee;
      b_from_iiee <= plan_b_from_iiee;
      offset_load <= plan_offset_load;
      a_load <= plan_a_load;
      b_load <= plan_b_load;
      offset_k <= plan_offset_k;
      recip_take <= plan_recip_take;
      recip_from_mul <= plan_recip_from_mul;
      check_determinant <= plan_check_determinant;
      update_k <= plan_update_k;
      store_a <= plan_store_a;
      store_k <= plan_store_k;
      finish_update <= plan_finish_update;
    end
  end

  // normalizer input
  always_ff @(posedge clk) begin
    total <= 41'(m0c) + 41'(m1c);
  end

  assign norm_x = ({41{pick_ee}} & 41'(s_ee))
                | ({41{pick_iee}} & 41'(s_iee))
                | ({41{pick_iiee}} & 41'(s_iiee))
                | ({41{pick_er}} & 41'(s_er))
                | ({41{pick_ier}} & 41'(s_ier))
                | ({41{pick_a}} & 41'(a_in))
                | ({41{pick_m0c}} & 41'(m0c))
                | ({41{pick_total}} & total);

  assign norm_x_exp = ({EXP_W{pick_ee || pick_iee || pick_iiee}} & EXP_EE)
                    | ({EXP_W{pick_er || pick_ier}} & EXP_ER)
                    | ({EXP_W{pick_a}} & EXP_A)
                    | ({EXP_W{pick_m0c || pick_total}} & EXP_MOMENT);

  vbs_float_norm u_norm (
    .clk(clk),
    .x(norm_x),
    .x_exp(norm_x_exp),
    .man_next(norm_shift[MAN_W-1:0]),
    .exp_next(norm_shift[FLOAT_W-2:MAN_W]),
    .zero_next(norm_shift[FLOAT_W-1]),
    .man(norm_out[MAN_W-1:0]),
    .exp(norm_out[FLOAT_W-2:MAN_W]),
    .zero(norm_out[FLOAT_W-1])
  );

  // normalized sums and NU, held for the products
  always_ff @(posedge clk) begin
    if (keep_ee) begin
      f_ee <= norm_out;
    end
    if (keep_iee) begin
      f_iee <= norm_out;
    end
    if (keep_iiee) begin
      f_iiee <= norm_out;
    end
    if (keep_er) begin
      f_er <= norm_out;
    end
    if (keep_ier) begin
      f_ier <= norm_out;
    end
    if (keep_nu) begin
      f_nu <= sub_out;
    end
  end

  // multiplier operands, taken from the last stage of their producer where possible
  assign operand_a_next = ({FLOAT_W{a_from_norm}} & norm_out)
                        | ({FLOAT_W{a_from_shift}} & norm_shift)
                        | ({FLOAT_W{a_from_sub}} & sub_next)
                        | ({FLOAT_W{a_from_mul}} & mul_next)
                        | ({FLOAT_W{a_from_er}} & f_er)
                        | ({FLOAT_W{a_from_ier}} & f_ier)
                        | ({FLOAT_W{a_from_nu}} & f_nu);

  assign operand_b_next = ({FLOAT_W{b_from_norm}} & norm_out)
                        | ({FLOAT_W{b_from_shift}} & norm_shift)
                        | ({FLOAT_W{b_from_recip}} & {1'b0, recip_exp, recip_man_next})
                        | ({FLOAT_W{b_from_ee}} & f_ee)
                        | ({FLOAT_W{b_from_iee}} & f_iee)
                        | ({FLOAT_W{b_from_iiee}} & f_iiee);

  always_ff @(posedge clk) begin
    if (a_load) begin
      operand_a <= operand_a_next;
    end
    if (b_load) begin
      operand_b <= operand_b_next;
    end
    if (offset_load) begin
      offset <= offset_k ? OFFSET_K : OFFSET_A;
    end
  end

  vbs_float_mul u_mul (
    .clk(clk),
    .a_man(operand_a[MAN_W-1:0]),
    .a_exp(operand_a[FLOAT_W-2:MAN_W]),
    .a_zero(operand_a[FLOAT_W-1]),
    .b_man(operand_b[MAN_W-1:0]),
    .b_exp(operand_b[FLOAT_W-2:MAN_W]),
    .b_zero(operand_b[FLOAT_W-1]),
    .offset(offset),
    .man_next(mul_next[MAN_W-1:0]),
    .exp_next(mul_next[FLOAT_W-2:MAN_W]),
    .zero_next(mul_next[FLOAT_W-1]),
    .man(mul_out[MAN_W-1:0]),
    .exp(mul_out[FLOAT_W-2:MAN_W]),
    .offset_exp(mul_offset_exp),
    .zero(mul_out[FLOAT_W-1]),
    .previous_exp_kept(mul_previous_exp_kept),
    .previous_shift(mul_previous_shift),
    .shift(mul_shift)
  );

  // each subtraction takes two products in a row
  always_ff @(posedge clk) begin
    mul_previous <= mul_out;
  end

  vbs_float_sub u_sub (
    .clk(clk),
    .a_man(mul_previous[MAN_W-1:0]),
    .a_exp(mul_previous[FLOAT_W-2:MAN_W]),
    .b_man(mul_out[MAN_W-1:0]),
    .b_exp(mul_out[FLOAT_W-2:MAN_W]),
    .a_exp_kept(mul_previous_exp_kept),
    .a_shift(mul_previous_shift),
    .b_shift(mul_shift),
    .negative(sub_negative),
    .man_next(sub_next[MAN_W-1:0]),
    .exp_next(sub_next[FLOAT_W-2:MAN_W]),
    .zero_next(sub_next[FLOAT_W-1]),
    .man(sub_out[MAN_W-1:0]),
    .exp(sub_out[FLOAT_W-2:MAN_W]),
    .zero(sub_out[FLOAT_W-1])
  );

  // reciprocal of fA * D, or of M0c + M1c for the start guess
  assign recip_man_in = recip_from_mul ? mul_next[MAN_W-1:0] : norm_shift[MAN_W-1:0];
  assign recip_exp_in = recip_from_mul ? mul_next[FLOAT_W-2:MAN_W] : norm_shift[FLOAT_W-2:MAN_W];

  vbs_float_recip u_recip (
    .clk(clk),
    .take(recip_take),
    .a_man(recip_man_in),
    .a_exp(recip_exp_in),
    .man_next(recip_man_next),
    .exp(recip_exp)
  );

  // limits less one for the lower test, from settings that stay put; the guess starts from zero
  always_ff @(posedge clk) begin
    a_low <= (a_min == '0) ? '0 : a_min - 1'b1;
    k_low <= {1'b0, k_min} - 1'b1;
  end

  assign a_base = stepping ? a_in : '0;
  assign k_base = stepping ? k_in : '0;

  vbs_solver_update u_update (
    .clk(clk),
    .man(mul_out[MAN_W-1:0]),
    .zero(mul_out[FLOAT_W-1]),
    .shift(mul_offset_exp),
    .for_k(update_k),
    .a_base(a_base),
    .a_low(a_low),
    .a_high(a_max),
    .k_base(k_base),
    .k_low(k_low),
    .k_high(k_max),
    .updated(updated),
    .pass(update_pass)
  );

  // A' and k' come in either order, and the second one finishes
  always_ff @(posedge clk) begin
    if (store_a) begin
      a_value <= updated[A_W-1:0];
      a_pass <= update_pass;
    end
    if (store_k) begin
      k_value <= updated[K_W-1:0];
      k_pass <= update_pass;
    end
  end

  assign a_final = store_a ? updated[A_W-1:0] : a_value;
  assign k_final = store_k ? updated[K_W-1:0] : k_value;
  assign final_pass = (store_a ? update_pass : a_pass) && (store_k ? update_pass : k_pass);

  // results; an update out of range still reaches a_out and k_out, which are valid
  // only with done and no abort
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      abort <= 1'b0;
      cause <= CAUSE_NONE;
    end else begin
      done <= finish;
      if (determinant_bad) begin
        abort <= 1'b1;
        cause <= CAUSE_DETERMINANT;
      end else if (finish && !(finish_update && final_pass)) begin
        abort <= 1'b1;
        cause <= CAUSE_RANGE;
      end else begin
        abort <= 1'b0;
        cause <= CAUSE_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_update) begin
      a_out <= a_final;
      k_out <= k_final;
    end
  end

endmodule
