module vbs_tile_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vbs_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic                  core_clk;
  logic                  core_rst_n;
  logic                  fd_ready;
  logic [7:0]            fd_channel;
  logic [1:0]            fd_flags;
  logic                  fd_valid;
  logic [16*LANES-1:0]   fd_data;
  logic                  fd_take;
  logic                  fd_req;
  logic                  fd_near;
  logic                  fd_release;
  logic                  res_valid;
  logic [63:0]           res_data;
  logic                  res_last;
  logic                  res_ready;
  logic [7:0]            ctl_cfar_scale;
  logic [15:0]           ctl_cfar_min;
  logic [19:0]           ctl_a_min;
  logic [19:0]           ctl_a_max;
  logic [15:0]           ctl_k_min;
  logic [15:0]           ctl_k_max;
  logic                  ctl_busy;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  vbs_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fd_ready(fd_ready),
    .fd_channel(fd_channel),
    .fd_flags(fd_flags),
    .fd_valid(fd_valid),
    .fd_data(fd_data),
    .fd_take(fd_take),
    .fd_req(fd_req),
    .fd_near(fd_near),
    .fd_release(fd_release),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(res_ready),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(ctl_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 943 ps
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  // idle inputs
  initial begin
    core_rst_n = 1'b0;
    fd_ready = 1'b0;
    fd_channel = '0;
    fd_flags = '0;
    fd_valid = 1'b0;
    fd_data = '0;
    res_ready = 1'b0;
    ctl_cfar_scale = CFAR_SCALE_RESET;
    ctl_cfar_min = CFAR_MIN_RESET;
    ctl_a_min = A_MIN_RESET;
    ctl_a_max = A_MAX_RESET;
    ctl_k_min = K_MIN_RESET;
    ctl_k_max = K_MAX_RESET;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // control outputs
  int cycle = 0;
  int samples = 0;
  int unknowns = 0;

  task automatic check(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("FOUR_STATE X %s=%b in cycle %0d after release", name, value, cycle);
      end
    end
  endtask

  task automatic sample();
    check("fd_take", fd_take);
    check("fd_req", fd_req);
    check("fd_near", fd_near);
    check("fd_release", fd_release);
    check("res_valid", res_valid);
    check("res_last", res_last);
    check("ctl_busy", ctl_busy);
  endtask

  // reset for its minimum length, then idle
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    for (cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      sample();
      @(negedge core_clk);
    end

    $display("FOUR_STATE samples %0d unknown %0d", samples, unknowns);
    if (unknowns == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
