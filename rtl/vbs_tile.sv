module vbs_tile
  import vbs_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   fd_ready,
  input  logic [CHANNEL_W-1:0]   fd_channel,
  input  logic [FLAGS_W-1:0]     fd_flags,
  input  logic                   fd_valid,
  input  logic [BIN_W*LANES-1:0] fd_data,
  output logic                   fd_take,
  output logic                   fd_req,
  output logic                   fd_near,
  output logic                   fd_release,

  output logic                   res_valid,
  output logic [63:0]            res_data,
  output logic                   res_last,
  input  logic                   res_ready,

  input  logic [7:0]             ctl_cfar_scale,
  input  logic [15:0]            ctl_cfar_min,
  input  logic [A_W-1:0]         ctl_a_min,
  input  logic [A_W-1:0]         ctl_a_max,
  input  logic [K_W-1:0]         ctl_k_min,
  input  logic [K_W-1:0]         ctl_k_max,
  output logic                   ctl_busy,

  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // reset input, the only register without a reset of its own
  logic rst_n_q;
  logic rst;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  assign rst = ~rst_n_q;

  // input registers
  logic                   fd_ready_q;
  logic [CHANNEL_W-1:0]   fd_channel_q;
  logic [FLAGS_W-1:0]     fd_flags_q;
  logic                   fd_valid_q;
  logic [BIN_W*LANES-1:0] fd_data_q;
  logic                   res_ready_q;
  logic [7:0]             cfar_scale_q;
  logic [15:0]            cfar_min_q;
  logic [A_W-1:0]         a_min_q;
  logic [A_W-1:0]         a_max_q;
  logic [K_W-1:0]         k_min_q;
  logic [K_W-1:0]         k_max_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fd_ready_q <= 1'b0;
      fd_channel_q <= '0;
      fd_flags_q <= '0;
      fd_valid_q <= 1'b0;
      fd_data_q <= '0;
      res_ready_q <= 1'b0;
      cfar_scale_q <= '0;
      cfar_min_q <= '0;
      a_min_q <= '0;
      a_max_q <= '0;
      k_min_q <= '0;
      k_max_q <= '0;
    end else begin
      fd_ready_q <= fd_ready;
      fd_channel_q <= fd_channel;
      fd_flags_q <= fd_flags;
      fd_valid_q <= fd_valid;
      fd_data_q <= fd_data;
      res_ready_q <= res_ready;
      cfar_scale_q <= ctl_cfar_scale;
      cfar_min_q <= ctl_cfar_min;
      a_min_q <= ctl_a_min;
      a_max_q <= ctl_a_max;
      k_min_q <= ctl_k_min;
      k_max_q <= ctl_k_max;
    end
  end

  // sequencer
  logic                    stream_floor;
  logic                    stream_model;
  logic                    stream_near;
  logic                    stream_first;
  logic                    stream_last;
  logic [8:0]              stream_pair;
  logic                    floor_clear;
  logic                    floor_done;
  logic [F_W-1:0]          floor_f;
  logic [19:0]             floor_shifted;
  logic signed [32:0]      m0c;
  logic signed [39:0]      m1c;
  logic                    accum_clear;
  logic                    accum_done;
  logic                    accum_saturated;
  logic [5:0]              accum_group;
  logic                    model_load;
  logic                    model_unload;
  logic                    guess_start;
  logic                    step_start;
  logic [A_W-1:0]          fit_a;
  logic [K_W-1:0]          fit_k;
  logic [A_W-1:0]          fit_a_min;
  logic [A_W-1:0]          fit_a_max;
  logic [K_W-1:0]          fit_k_min;
  logic [K_W-1:0]          fit_k_max;
  logic                    solver_done;
  logic                    solver_abort;
  logic [1:0]              solver_cause;
  logic [A_W-1:0]          solver_a;
  logic [K_W-1:0]          solver_k;
  logic [7:0]              cfar_scale;
  logic [15:0]             cfar_min;
  logic                    cfar_done;
  logic [2:0]              cfar_peak_count;
  logic [10:0]             cfar_detections;
  logic [PEAKS*10-1:0]     cfar_peak_bin;
  logic [PEAKS*16-1:0]     cfar_peak_y;

  vbs_tile_ctrl u_ctrl (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .fd_ready(fd_ready_q),
    .fd_channel(fd_channel_q),
    .fd_flags(fd_flags_q),
    .fd_valid(fd_valid_q),
    .res_ready(res_ready_q),
    .ctl_cfar_scale(cfar_scale_q),
    .ctl_cfar_min(cfar_min_q),
    .ctl_a_min(a_min_q),
    .ctl_a_max(a_max_q),
    .ctl_k_min(k_min_q),
    .ctl_k_max(k_max_q),
    .fd_take(fd_take),
    .fd_req(fd_req),
    .fd_near(fd_near),
    .fd_release(fd_release),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .busy(ctl_busy),
    .stream_floor(stream_floor),
    .stream_model(stream_model),
    .stream_near(stream_near),
    .stream_first(stream_first),
    .stream_last(stream_last),
    .stream_pair(stream_pair),
    .floor_clear(floor_clear),
    .floor_done(floor_done),
    .floor_f(floor_f),
    .accum_clear(accum_clear),
    .accum_done(accum_done),
    .accum_saturated(accum_saturated),
    .accum_group(accum_group),
    .model_load(model_load),
    .model_unload(model_unload),
    .guess_start(guess_start),
    .step_start(step_start),
    .fit_a(fit_a),
    .fit_k(fit_k),
    .fit_a_min(fit_a_min),
    .fit_a_max(fit_a_max),
    .fit_k_min(fit_k_min),
    .fit_k_max(fit_k_max),
    .solver_done(solver_done),
    .solver_abort(solver_abort),
    .solver_cause(solver_cause),
    .solver_a(solver_a),
    .solver_k(solver_k),
    .cfar_scale(cfar_scale),
    .cfar_min(cfar_min),
    .cfar_done(cfar_done),
    .cfar_peak_count(cfar_peak_count),
    .cfar_detections(cfar_detections),
    .cfar_peak_bin(cfar_peak_bin),
    .cfar_peak_y(cfar_peak_y)
  );

  // floor estimator
  vbs_floor u_floor (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(floor_clear),
    .in_valid(stream_floor),
    .in_last(stream_last),
    .in_pair(stream_pair),
    .in_data(fd_data_q),
    .done(floor_done),
    .f(floor_f),
    .floor_shifted(floor_shifted),
    .m0c(m0c),
    .m1c(m1c)
  );

  // lanes
  logic                    cfar_start [LANES];
  logic                    y_valid [LANES];
  logic signed [Y_W-1:0]   y [LANES];
  logic [4:0]              term_valid [LANES];
  logic                    term_last [LANES];
  logic [16:0]             t_ee [LANES];
  logic [23:0]             t_iee [LANES];
  logic [30:0]             t_iiee [LANES];
  logic signed [31:0]      t_er [LANES];
  logic signed [38:0]      t_ier [LANES];
  logic [LANES*Y_W-1:0]    y_bus;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    vbs_model #(
      .LANE(j)
    ) u_model (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(model_load),
      .unload(model_unload),
      .a_new(solver_a),
      .k_new(solver_k),
      .floor_shifted(floor_shifted),
      .in_valid(stream_model),
      .in_near(stream_near),
      .in_first(stream_first),
      .in_last(stream_last),
      .in_pair(stream_pair),
      .in_bin(fd_data_q[BIN_W*j +: BIN_W]),
      .cfar_start(cfar_start[j]),
      .y_valid(y_valid[j]),
      .y(y[j]),
      .term_valid(term_valid[j]),
      .term_last(term_last[j]),
      .t_ee(t_ee[j]),
      .t_iee(t_iee[j]),
      .t_iiee(t_iiee[j]),
      .t_er(t_er[j]),
      .t_ier(t_ier[j])
    );

    assign y_bus[Y_W*j +: Y_W] = y[j];
  end

  // normal-equation sums
  logic signed [ACC_W-1:0] s_ee;
  logic signed [ACC_W-1:0] s_iee;
  logic signed [ACC_W-1:0] s_iiee;
  logic signed [ACC_W-1:0] s_er;
  logic signed [ACC_W-1:0] s_ier;

  vbs_accum u_accum (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(accum_clear),
    .term_valid(term_valid[0]),
    .term_last(term_last[0]),
    .t_ee(t_ee),
    .t_iee(t_iee),
    .t_iiee(t_iiee),
    .t_er(t_er),
    .t_ier(t_ier),
    .s_ee(s_ee),
    .s_iee(s_iee),
    .s_iiee(s_iiee),
    .s_er(s_er),
    .s_ier(s_ier),
    .done(accum_done),
    .saturated(accum_saturated),
    .group(accum_group)
  );

  // solver
  vbs_solver u_solver (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .guess_start(guess_start),
    .m0c(m0c),
    .m1c(m1c),
    .step_start(step_start),
    .s_ee(s_ee),
    .s_iee(s_iee),
    .s_iiee(s_iiee),
    .s_er(s_er),
    .s_ier(s_ier),
    .a_in(fit_a),
    .k_in(fit_k),
    .a_min(fit_a_min),
    .a_max(fit_a_max),
    .k_min(fit_k_min),
    .k_max(fit_k_max),
    .done(solver_done),
    .abort(solver_abort),
    .cause(solver_cause),
    .a_out(solver_a),
    .k_out(solver_k)
  );

  // CFAR
  vbs_cfar u_cfar (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(cfar_start[0]),
    .in_valid(y_valid[0]),
    .y_in(y_bus),
    .scale(cfar_scale),
    .cfar_min(cfar_min),
    .done(cfar_done),
    .peak_count(cfar_peak_count),
    .detections(cfar_detections),
    .peak_bin(cfar_peak_bin),
    .peak_y(cfar_peak_y)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
