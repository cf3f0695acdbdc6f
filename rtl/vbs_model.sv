module vbs_model
  import vbs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    load,
  input  logic                    unload,
  input  logic [A_W-1:0]          a_new,
  input  logic [K_W-1:0]          k_new,
  input  logic [19:0]             floor_shifted,

  input  logic                    in_valid,
  input  logic                    in_near,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [8:0]              in_pair,
  input  logic [BIN_W-1:0]        in_bin,

  output logic                    cfar_start,
  output logic                    y_valid,
  output logic signed [Y_W-1:0]   y,

  output logic [4:0]              term_valid,
  output logic                    term_last,
  output logic [16:0]             t_ee,
  output logic [23:0]             t_iee,
  output logic [30:0]             t_iiee,
  output logic signed [31:0]      t_er,
  output logic signed [38:0]      t_ier
);

  localparam int LAST = 14;
  localparam int ROW_W = 40;
  localparam int ROWS = 16;

  typedef logic [ROW_W-1:0] row_t;

  // carry-save reduction of up to ROWS rows to two, three rows at a time
  function automatic row_t [1:0] compress(input row_t [ROWS-1:0] rows, input int count);
    row_t [ROWS-1:0] level;
    row_t [ROWS-1:0] next;
    int n;
    int m;
    level = rows;
    n = count;
    for (int step = 0; step < 8; step++) begin
      if (n > 2) begin
        m = 0;
        next = '0;
        for (int t = 0; t < ROWS; t += 3) begin
          if (t + 2 < n) begin
            next[m] = level[t] ^ level[t+1] ^ level[t+2];
            next[m+1] = ((level[t] & level[t+1]) | (level[t] & level[t+2]) | (level[t+1] & level[t+2])) << 1;
            m = m + 2;
          end else if (t < n) begin
            next[m] = level[t];
            if (t + 1 < n) begin
              next[m+1] = level[t+1];
            end
            m = m + n - t;
          end
        end
        level = next;
        n = m;
      end
    end
    return level[1:0];
  endfunction

  // radix-4 digit rows, the multiples given
  function automatic row_t [ROWS-1:0] digit_rows(input logic [15:0] digits, input row_t single, input row_t triple);
    row_t [ROWS-1:0] rows;
    rows = '0;
    for (int d = 0; d < 8; d++) begin
      case (digits[2*d +: 2])
        2'd0: rows[d] = '0;
        2'd1: rows[d] = single << (2*d);
        2'd2: rows[d] = single << (2*d + 1);
        default: rows[d] = triple << (2*d);
      endcase
    end
    return rows;
  endfunction

  // rows of a product by the bin index
  function automatic row_t [ROWS-1:0] index_rows(input logic [6:0] index, input row_t value);
    row_t [ROWS-1:0] rows;
    rows = '0;
    for (int b = 0; b < 7; b++) begin
      rows[b] = index[b] ? value << b : '0;
    end
    return rows;
  endfunction

  // fit parameters
  logic             param_clk;
  logic [A_W-1:0]   a_q;
  logic [A_W+1:0]   a_triple_q;
  logic [K_W-1:0]   k_q;
  logic [K_W+1:0]   step_q;

  vbs_clock_gate u_param_gate (
    .clk(clk),
    .enable(load | unload),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(param_clk)
  );

  // an unloaded lane has A = 0, so mv is zero and pass 2 passes the bins through
  always_ff @(posedge param_clk) begin
    if (rst || unload) begin
      a_q <= '0;
      a_triple_q <= '0;
      k_q <= '0;
      step_q <= '0;
    end else begin
      a_q <= a_new;
      a_triple_q <= (A_W+2)'(a_new) + ((A_W+2)'(a_new) << 1);
      k_q <= k_new;
      step_q <= (K_W+2)'(LANES) * (K_W+2)'(k_new);
    end
  end

  // stage flags and carried operands
  logic                  valid_q [1:LAST];
  logic                  near_q [1:LAST];
  logic                  first_q [1:LAST];
  logic                  last_q [1:LAST];
  logic [BIN_W-1:0]      bin_q [1:8];
  logic [6:0]            index_q [1:12];
  logic [E_W-1:0]        e_q [7:10];
  logic [E_W-1:0]        decay_q;

  logic [9:0] index;

  assign index = 10'(in_pair) * 10'(LANES) + 10'(LANE);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= LAST; s++) begin
        valid_q[s] <= 1'b0;
        near_q[s] <= 1'b0;
        first_q[s] <= 1'b0;
        last_q[s] <= 1'b0;
      end
      for (int s = 1; s <= 8; s++) begin
        bin_q[s] <= '0;
      end
      for (int s = 1; s <= 12; s++) begin
        index_q[s] <= '0;
      end
      for (int s = 7; s <= 10; s++) begin
        e_q[s] <= '0;
      end
    end else begin
      valid_q[1] <= in_valid;
      near_q[1] <= in_near;
      first_q[1] <= in_first;
      last_q[1] <= in_last;
      bin_q[1] <= in_bin;
      index_q[1] <= index[6:0];
      for (int s = 2; s <= LAST; s++) begin
        valid_q[s] <= valid_q[s-1];
        near_q[s] <= near_q[s-1];
        first_q[s] <= first_q[s-1];
        last_q[s] <= last_q[s-1];
      end
      for (int s = 2; s <= 8; s++) begin
        bin_q[s] <= bin_q[s-1];
      end
      for (int s = 2; s <= 12; s++) begin
        index_q[s] <= index_q[s-1];
      end
      e_q[7] <= decay_q;
      for (int s = 8; s <= 10; s++) begin
        e_q[s] <= e_q[s-1];
      end
    end
  end

  // x = k*i, stepped by LANES*k from bin to bin
  logic [25:0] x_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_q <= '0;
    end else if (in_valid) begin
      if (in_first) begin
        x_q <= 26'(LANE) * 26'(k_q);
      end else begin
        x_q <= x_q + 26'(step_q);
      end
    end
  end

  // table
  logic [15:0] rom_value;
  logic [15:0] rom_next;
  logic [15:0] top_q;
  logic [15:0] next_q;
  logic [12:0] frac_q;
  logic        beyond_q;

  vbs_exp_rom u_rom (
    .index(x_q[18:13]),
    .value(rom_value),
    .next_value(rom_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      top_q <= '0;
      next_q <= '0;
      frac_q <= '0;
      beyond_q <= 1'b0;
    end else begin
      top_q <= rom_value;
      next_q <= rom_next;
      frac_q <= x_q[12:0];
      beyond_q <= |x_q[25:19];
    end
  end

  // segment slope, zero beyond the table
  logic [11:0] slope_q;
  logic [15:0] base_q;
  logic [12:0] fraction_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_q <= '0;
      base_q <= '0;
      fraction_q <= '0;
    end else begin
      slope_q <= beyond_q ? 12'd0 : 12'(top_q - next_q);
      base_q <= beyond_q ? 16'd0 : top_q;
      fraction_q <= frac_q;
    end
  end

  // interpolation and decay factor
  row_t [ROWS-1:0] interp_rows;
  row_t [1:0]      interp_pair;
  logic [24:0]     interp_pair_q [2];
  logic [11:0]     interp_q;
  logic [15:0]     interp_base_q [4:5];

  always_comb begin
    interp_rows = '0;
    for (int b = 0; b < 13; b++) begin
      interp_rows[b] = fraction_q[b] ? row_t'(slope_q) << b : '0;
    end
  end

  assign interp_pair = compress(interp_rows, 13);

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_pair_q[0] <= '0;
      interp_pair_q[1] <= '0;
      interp_base_q[4] <= '0;
      interp_base_q[5] <= '0;
      interp_q <= '0;
      decay_q <= '0;
    end else begin
      interp_pair_q[0] <= interp_pair[0][24:0];
      interp_pair_q[1] <= interp_pair[1][24:0];
      interp_base_q[4] <= base_q;
      interp_q <= 12'((interp_pair_q[0] + interp_pair_q[1]) >> 13);
      interp_base_q[5] <= interp_base_q[4];
      decay_q <= interp_base_q[5] - 16'(interp_q);
    end
  end

  // mv = (A*E) >> 15
  row_t [1:0]  ae_pair;
  logic [35:0] ae_pair_q [2];
  logic [19:0] mv_q;

  assign ae_pair = compress(digit_rows(decay_q, row_t'(a_q), row_t'(a_triple_q)), 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      ae_pair_q[0] <= '0;
      ae_pair_q[1] <= '0;
      mv_q <= '0;
    end else begin
      ae_pair_q[0] <= ae_pair[0][35:0];
      ae_pair_q[1] <= ae_pair[1][35:0];
      mv_q <= 20'((ae_pair_q[0] + ae_pair_q[1]) >> 15);
    end
  end

  // t_EE = (E*E) >> 14
  logic [17:0] e_triple_q;
  row_t [1:0]  square_pair;
  logic [30:0] square_pair_q [2];
  logic [16:0] tee_q;

  assign square_pair = compress(digit_rows(e_q[7], row_t'(e_q[7]), row_t'(e_triple_q)), 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      e_triple_q <= '0;
      square_pair_q[0] <= '0;
      square_pair_q[1] <= '0;
      tee_q <= '0;
    end else begin
      e_triple_q <= 18'(decay_q) + (18'(decay_q) << 1);
      square_pair_q[0] <= square_pair[0][30:0];
      square_pair_q[1] <= square_pair[1][30:0];
      tee_q <= 17'((square_pair_q[0] + square_pair_q[1]) >> 14);
    end
  end

  // residual and fog-free bin
  logic signed [21:0]    r_q;
  logic signed [Y_W-1:0] y_q;
  logic                  y_valid_q;
  logic                  start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_q <= '0;
      y_q <= '0;
      y_valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      r_q <= 22'({bin_q[8], 4'd0}) - 22'(floor_shifted) - 22'(mv_q);
      y_q <= Y_W'(bin_q[8]) - Y_W'(mv_q[19:4]);
      y_valid_q <= valid_q[8] && !near_q[8];
      start_q <= valid_q[7] && !near_q[7] && first_q[7];
    end
  end

  // t_iEE = i*t_EE
  row_t [1:0]  iee_pair;
  logic [23:0] iee_pair_q [2];
  logic [23:0] tiee_q;

  assign iee_pair = compress(index_rows(index_q[9], row_t'(tee_q)), 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      iee_pair_q[0] <= '0;
      iee_pair_q[1] <= '0;
      tiee_q <= '0;
    end else begin
      iee_pair_q[0] <= iee_pair[0][23:0];
      iee_pair_q[1] <= iee_pair[1][23:0];
      tiee_q <= iee_pair_q[0] + iee_pair_q[1];
    end
  end

  // t_iiEE = i*t_iEE
  row_t [1:0]  iiee_pair;
  logic [30:0] iiee_pair_q [2];
  logic [30:0] tiiee_q;

  assign iiee_pair = compress(index_rows(index_q[11], row_t'(tiee_q)), 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      iiee_pair_q[0] <= '0;
      iiee_pair_q[1] <= '0;
      tiiee_q <= '0;
    end else begin
      iiee_pair_q[0] <= iiee_pair[0][30:0];
      iiee_pair_q[1] <= iiee_pair[1][30:0];
      tiiee_q <= iiee_pair_q[0] + iiee_pair_q[1];
    end
  end

  // t_Er = (E*r) >> 5, on multiples of the signed residual
  logic signed [21:0] r_hold_q;
  logic signed [23:0] r_triple_q;
  row_t [1:0]         er_pair;
  logic [36:0]        er_pair_q [2];
  logic signed [31:0] ter_q;

  assign er_pair = compress(digit_rows(e_q[10], row_t'(r_hold_q), row_t'(r_triple_q)), 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_hold_q <= '0;
      r_triple_q <= '0;
      er_pair_q[0] <= '0;
      er_pair_q[1] <= '0;
      ter_q <= '0;
    end else begin
      r_hold_q <= r_q;
      r_triple_q <= 24'(r_q) + (24'(r_q) <<< 1);
      er_pair_q[0] <= er_pair[0][36:0];
      er_pair_q[1] <= er_pair[1][36:0];
      ter_q <= 32'((er_pair_q[0] + er_pair_q[1]) >> 5);
    end
  end

  // t_iEr = i*t_Er
  row_t [1:0]         ier_pair;
  logic [38:0]        ier_pair_q [2];
  logic signed [38:0] tier_q;

  assign ier_pair = compress(index_rows(index_q[12], row_t'(ter_q)), 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      ier_pair_q[0] <= '0;
      ier_pair_q[1] <= '0;
      tier_q <= '0;
    end else begin
      ier_pair_q[0] <= ier_pair[0][38:0];
      ier_pair_q[1] <= ier_pair[1][38:0];
      tier_q <= ier_pair_q[0] + ier_pair_q[1];
    end
  end

  assign cfar_start = start_q;
  assign y_valid = y_valid_q;
  assign y = y_q;

  assign term_valid[0] = valid_q[9] && near_q[9];
  assign term_valid[1] = valid_q[11] && near_q[11];
  assign term_valid[2] = valid_q[13] && near_q[13];
  assign term_valid[3] = valid_q[12] && near_q[12];
  assign term_valid[4] = valid_q[14] && near_q[14];
  assign term_last = last_q[14];
  assign t_ee = tee_q;
  assign t_iee = tiee_q;
  assign t_iiee = tiiee_q;
  assign t_er = ter_q;
  assign t_ier = tier_q;

endmodule
