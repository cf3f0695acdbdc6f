module vbs_settings
  import vbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        commit,
  input  logic        clear,
  input  logic [7:0]  shadow_cfar_scale,
  input  logic [15:0] shadow_cfar_min,
  input  logic [19:0] shadow_a_min,
  input  logic [19:0] shadow_a_max,
  input  logic [15:0] shadow_k_min,
  input  logic [15:0] shadow_k_max,

  output logic [7:0]  ctl_cfar_scale,
  output logic [15:0] ctl_cfar_min,
  output logic [19:0] ctl_a_min,
  output logic [19:0] ctl_a_max,
  output logic [15:0] ctl_k_min,
  output logic [15:0] ctl_k_max,
  output logic        clear_pulse
);

  // command edges
  logic commit_level_q;
  logic commit_last_q;
  logic clear_level_q;
  logic clear_last_q;
  logic clear_pulse_q;
  logic load;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_level_q <= 1'b0;
      commit_last_q <= 1'b0;
      clear_level_q <= 1'b0;
      clear_last_q <= 1'b0;
      clear_pulse_q <= 1'b0;
    end else begin
      commit_level_q <= commit;
      commit_last_q <= commit_level_q;
      clear_level_q <= clear;
      clear_last_q <= clear_level_q;
      clear_pulse_q <= clear_level_q && !clear_last_q;
    end
  end

  assign load = commit_level_q && !commit_last_q;

  // live settings
  logic        live_clk;
  logic [7:0]  cfar_scale_q;
  logic [15:0] cfar_min_q;
  logic [19:0] a_min_q;
  logic [19:0] a_max_q;
  logic [15:0] k_min_q;
  logic [15:0] k_max_q;

  vbs_clock_gate u_live_gate (
    .clk(clk),
    .enable(load),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(live_clk)
  );

  // no enable is needed because the gate opens only for a commit or the reset
  always_ff @(posedge live_clk) begin
    if (rst) begin
      cfar_scale_q <= CFAR_SCALE_RESET;
      cfar_min_q <= CFAR_MIN_RESET;
      a_min_q <= A_MIN_RESET;
      a_max_q <= A_MAX_RESET;
      k_min_q <= K_MIN_RESET;
      k_max_q <= K_MAX_RESET;
    end else begin
      cfar_scale_q <= shadow_cfar_scale;
      cfar_min_q <= shadow_cfar_min;
      a_min_q <= shadow_a_min;
      a_max_q <= shadow_a_max;
      k_min_q <= shadow_k_min;
      k_max_q <= shadow_k_max;
    end
  end

  assign ctl_cfar_scale = cfar_scale_q;
  assign ctl_cfar_min = cfar_min_q;
  assign ctl_a_min = a_min_q;
  assign ctl_a_max = a_max_q;
  assign ctl_k_min = k_min_q;
  assign ctl_k_max = k_max_q;
  assign clear_pulse = clear_pulse_q;

endmodule
