module vbs_top
  import vbs_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // chains 0 to 15 run through the tile pairs, chain 4j+k through chain k of tiles 2j
  // and 2j+1; chains 16 to 19 hold the top's own flops and are stitched after synthesis
  logic [7:0][3:0] tile_scan_in;
  logic [7:0][3:0] tile_scan_out;

  for (genvar pair = 0; pair < 4; pair++) begin : g_scan_pair
    assign tile_scan_in[2 * pair]     = scan_in[4 * pair +: 4];
    assign tile_scan_in[2 * pair + 1] = tile_scan_out[2 * pair];
    assign scan_out[4 * pair +: 4]    = tile_scan_out[2 * pair + 1];
  end
  assign scan_out[19:16] = '0;

  // resets
  logic core_port_reset;
  logic cfg_port_reset;
  logic settings_reset;
  logic core_reset_q;
  logic cfg_reset_q;
  logic tile_rst_n_q;

  vbs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_port_reset)
  );

  vbs_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst(cfg_port_reset)
  );

  // the live settings follow the cfg reset, never the core reset
  vbs_reset_sync u_settings_reset_sync (
    .clk(core_clk),
    .rst_n_in(cfg_rst_n),
    .rst(settings_reset)
  );

  // reset distribution. The port registers take the synchronizer output one
  // cycle earlier, and no port handshakes while the logic behind it is in reset.
  always_ff @(posedge core_clk) begin
    if (core_port_reset) begin
      core_reset_q <= 1'b1;
      tile_rst_n_q <= 1'b0;
    end else begin
      core_reset_q <= 1'b0;
      tile_rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_port_reset) begin
      cfg_reset_q <= 1'b1;
    end else begin
      cfg_reset_q <= 1'b0;
    end
  end

  // register file
  logic [7:0]  shadow_cfar_scale;
  logic [15:0] shadow_cfar_min;
  logic [19:0] shadow_a_min;
  logic [19:0] shadow_a_max;
  logic [15:0] shadow_k_min;
  logic [15:0] shadow_k_max;
  logic        commit;
  logic        clear;
  logic [31:0] hist_count;
  logic [31:0] result_count;
  logic [31:0] abort_count;
  logic [31:0] short_count;
  logic [31:0] long_count;
  logic        short_seen;
  logic        long_seen;
  logic        abort_seen;
  logic        busy_q;

  vbs_regs u_regs (
    .clk(cfg_clk),
    .rst(cfg_reset_q),
    .port_rst(cfg_port_reset),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfar_scale(shadow_cfar_scale),
    .cfar_min(shadow_cfar_min),
    .a_min(shadow_a_min),
    .a_max(shadow_a_max),
    .k_min(shadow_k_min),
    .k_max(shadow_k_max),
    .commit(commit),
    .clear(clear),
    .hist_count(hist_count),
    .result_count(result_count),
    .abort_count(abort_count),
    .short_count(short_count),
    .long_count(long_count),
    .short_seen(short_seen),
    .long_seen(long_seen),
    .abort_seen(abort_seen),
    .busy(busy_q)
  );

  // live settings
  logic [7:0]  ctl_cfar_scale;
  logic [15:0] ctl_cfar_min;
  logic [19:0] ctl_a_min;
  logic [19:0] ctl_a_max;
  logic [15:0] ctl_k_min;
  logic [15:0] ctl_k_max;
  logic        clear_pulse;

  vbs_settings u_settings (
    .clk(core_clk),
    .rst(settings_reset),
    .scan_en(scan_en),
    .commit(commit),
    .clear(clear),
    .shadow_cfar_scale(shadow_cfar_scale),
    .shadow_cfar_min(shadow_cfar_min),
    .shadow_a_min(shadow_a_min),
    .shadow_a_max(shadow_a_max),
    .shadow_k_min(shadow_k_min),
    .shadow_k_max(shadow_k_max),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .clear_pulse(clear_pulse)
  );

  // ingest and write bus
  logic [15:0]  buffer_free;
  logic [15:0]  fill_start;
  logic [15:0]  fill_done;
  logic [7:0]   done_channel;
  logic [1:0]   done_flags;
  logic [15:0]  write_strobe;
  logic [5:0]   write_addr_north;
  logic [5:0]   write_addr_south;
  logic [255:0] write_data_north;
  logic [255:0] write_data_south;

  vbs_ingest u_ingest (
    .clk(core_clk),
    .rst(core_reset_q),
    .port_rst(core_port_reset),
    .scan_en(scan_en),
    .clear(clear_pulse),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .buffer_free(buffer_free),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .done_channel(done_channel),
    .done_flags(done_flags),
    .write_strobe(write_strobe),
    .write_addr_north(write_addr_north),
    .write_addr_south(write_addr_south),
    .write_data_north(write_data_north),
    .write_data_south(write_data_south),
    .hist_count(hist_count),
    .short_count(short_count),
    .long_count(long_count),
    .short_seen(short_seen),
    .long_seen(long_seen)
  );

  // feeders, tiles 0 to 3 in the north row
  logic [15:0]             sram_ce;
  logic [15:0]             sram_we;
  logic [15:0][5:0]        sram_addr;
  logic [15:0][255:0]      sram_rdata;
  logic [7:0]              fd_ready;
  logic [7:0][7:0]         fd_channel;
  logic [7:0][1:0]         fd_flags;
  logic [7:0]              fd_valid;
  logic [7:0][16*LANES-1:0] fd_data;
  logic [7:0]              fd_take;
  logic [7:0]              fd_req;
  logic [7:0]              fd_near;
  logic [7:0]              fd_release;

  genvar t;

  for (t = 0; t < TILES; t++) begin : g_feeder
    vbs_feeder u_feeder (
      .clk(core_clk),
      .rst(core_reset_q),
      .scan_en(scan_en),
      .write_strobe(write_strobe[2*t +: 2]),
      .write_addr(t < 4 ? write_addr_north : write_addr_south),
      .fill_start(fill_start[2*t +: 2]),
      .fill_done(fill_done[2*t +: 2]),
      .done_channel(done_channel),
      .done_flags(done_flags),
      .buffer_free(buffer_free[2*t +: 2]),
      .sram_ce(sram_ce[2*t +: 2]),
      .sram_we(sram_we[2*t +: 2]),
      .sram_addr_0(sram_addr[2*t]),
      .sram_addr_1(sram_addr[2*t+1]),
      .sram_rdata_0(sram_rdata[2*t]),
      .sram_rdata_1(sram_rdata[2*t+1]),
      .fd_ready(fd_ready[t]),
      .fd_channel(fd_channel[t]),
      .fd_flags(fd_flags[t]),
      .fd_valid(fd_valid[t]),
      .fd_data(fd_data[t]),
      .fd_take(fd_take[t]),
      .fd_req(fd_req[t]),
      .fd_near(fd_near[t]),
      .fd_release(fd_release[t])
    );
  end

  // histogram buffers
  vbs_sram u_sram_0_0 (
    .clk(core_clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr[0]),
    .wdata(write_data_north),
    .rdata(sram_rdata[0])
  );

  vbs_sram u_sram_0_1 (
    .clk(core_clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_addr[1]),
    .wdata(write_data_north),
    .rdata(sram_rdata[1])
  );

  vbs_sram u_sram_1_0 (
    .clk(core_clk),
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_addr[2]),
    .wdata(write_data_north),
    .rdata(sram_rdata[2])
  );

  vbs_sram u_sram_1_1 (
    .clk(core_clk),
    .ce(sram_ce[3]),
    .we(sram_we[3]),
    .addr(sram_addr[3]),
    .wdata(write_data_north),
    .rdata(sram_rdata[3])
  );

  vbs_sram u_sram_2_0 (
    .clk(core_clk),
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_addr[4]),
    .wdata(write_data_north),
    .rdata(sram_rdata[4])
  );

  vbs_sram u_sram_2_1 (
    .clk(core_clk),
    .ce(sram_ce[5]),
    .we(sram_we[5]),
    .addr(sram_addr[5]),
    .wdata(write_data_north),
    .rdata(sram_rdata[5])
  );

  vbs_sram u_sram_3_0 (
    .clk(core_clk),
    .ce(sram_ce[6]),
    .we(sram_we[6]),
    .addr(sram_addr[6]),
    .wdata(write_data_north),
    .rdata(sram_rdata[6])
  );

  vbs_sram u_sram_3_1 (
    .clk(core_clk),
    .ce(sram_ce[7]),
    .we(sram_we[7]),
    .addr(sram_addr[7]),
    .wdata(write_data_north),
    .rdata(sram_rdata[7])
  );

  vbs_sram u_sram_4_0 (
    .clk(core_clk),
    .ce(sram_ce[8]),
    .we(sram_we[8]),
    .addr(sram_addr[8]),
    .wdata(write_data_south),
    .rdata(sram_rdata[8])
  );

  vbs_sram u_sram_4_1 (
    .clk(core_clk),
    .ce(sram_ce[9]),
    .we(sram_we[9]),
    .addr(sram_addr[9]),
    .wdata(write_data_south),
    .rdata(sram_rdata[9])
  );

  vbs_sram u_sram_5_0 (
    .clk(core_clk),
    .ce(sram_ce[10]),
    .we(sram_we[10]),
    .addr(sram_addr[10]),
    .wdata(write_data_south),
    .rdata(sram_rdata[10])
  );

  vbs_sram u_sram_5_1 (
    .clk(core_clk),
    .ce(sram_ce[11]),
    .we(sram_we[11]),
    .addr(sram_addr[11]),
    .wdata(write_data_south),
    .rdata(sram_rdata[11])
  );

  vbs_sram u_sram_6_0 (
    .clk(core_clk),
    .ce(sram_ce[12]),
    .we(sram_we[12]),
    .addr(sram_addr[12]),
    .wdata(write_data_south),
    .rdata(sram_rdata[12])
  );

  vbs_sram u_sram_6_1 (
    .clk(core_clk),
    .ce(sram_ce[13]),
    .we(sram_we[13]),
    .addr(sram_addr[13]),
    .wdata(write_data_south),
    .rdata(sram_rdata[13])
  );

  vbs_sram u_sram_7_0 (
    .clk(core_clk),
    .ce(sram_ce[14]),
    .we(sram_we[14]),
    .addr(sram_addr[14]),
    .wdata(write_data_south),
    .rdata(sram_rdata[14])
  );

  vbs_sram u_sram_7_1 (
    .clk(core_clk),
    .ce(sram_ce[15]),
    .we(sram_we[15]),
    .addr(sram_addr[15]),
    .wdata(write_data_south),
    .rdata(sram_rdata[15])
  );

  // tiles
  logic [7:0]       res_valid;
  logic [7:0]       res_last;
  logic [7:0][63:0] res_data;
  logic [7:0]       res_ready;
  logic [7:0]       tile_busy;

  vbs_tile u_tile_0 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[0]),
    .fd_channel(fd_channel[0]),
    .fd_flags(fd_flags[0]),
    .fd_valid(fd_valid[0]),
    .fd_data(fd_data[0]),
    .fd_take(fd_take[0]),
    .fd_req(fd_req[0]),
    .fd_near(fd_near[0]),
    .fd_release(fd_release[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_last(res_last[0]),
    .res_ready(res_ready[0]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  vbs_tile u_tile_1 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[1]),
    .fd_channel(fd_channel[1]),
    .fd_flags(fd_flags[1]),
    .fd_valid(fd_valid[1]),
    .fd_data(fd_data[1]),
    .fd_take(fd_take[1]),
    .fd_req(fd_req[1]),
    .fd_near(fd_near[1]),
    .fd_release(fd_release[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_last(res_last[1]),
    .res_ready(res_ready[1]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  vbs_tile u_tile_2 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[2]),
    .fd_channel(fd_channel[2]),
    .fd_flags(fd_flags[2]),
    .fd_valid(fd_valid[2]),
    .fd_data(fd_data[2]),
    .fd_take(fd_take[2]),
    .fd_req(fd_req[2]),
    .fd_near(fd_near[2]),
    .fd_release(fd_release[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_last(res_last[2]),
    .res_ready(res_ready[2]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  vbs_tile u_tile_3 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[3]),
    .fd_channel(fd_channel[3]),
    .fd_flags(fd_flags[3]),
    .fd_valid(fd_valid[3]),
    .fd_data(fd_data[3]),
    .fd_take(fd_take[3]),
    .fd_req(fd_req[3]),
    .fd_near(fd_near[3]),
    .fd_release(fd_release[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_last(res_last[3]),
    .res_ready(res_ready[3]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  vbs_tile u_tile_4 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[4]),
    .fd_channel(fd_channel[4]),
    .fd_flags(fd_flags[4]),
    .fd_valid(fd_valid[4]),
    .fd_data(fd_data[4]),
    .fd_take(fd_take[4]),
    .fd_req(fd_req[4]),
    .fd_near(fd_near[4]),
    .fd_release(fd_release[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .res_last(res_last[4]),
    .res_ready(res_ready[4]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  vbs_tile u_tile_5 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[5]),
    .fd_channel(fd_channel[5]),
    .fd_flags(fd_flags[5]),
    .fd_valid(fd_valid[5]),
    .fd_data(fd_data[5]),
    .fd_take(fd_take[5]),
    .fd_req(fd_req[5]),
    .fd_near(fd_near[5]),
    .fd_release(fd_release[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .res_last(res_last[5]),
    .res_ready(res_ready[5]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  vbs_tile u_tile_6 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[6]),
    .fd_channel(fd_channel[6]),
    .fd_flags(fd_flags[6]),
    .fd_valid(fd_valid[6]),
    .fd_data(fd_data[6]),
    .fd_take(fd_take[6]),
    .fd_req(fd_req[6]),
    .fd_near(fd_near[6]),
    .fd_release(fd_release[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .res_last(res_last[6]),
    .res_ready(res_ready[6]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  vbs_tile u_tile_7 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n_q),
    .fd_ready(fd_ready[7]),
    .fd_channel(fd_channel[7]),
    .fd_flags(fd_flags[7]),
    .fd_valid(fd_valid[7]),
    .fd_data(fd_data[7]),
    .fd_take(fd_take[7]),
    .fd_req(fd_req[7]),
    .fd_near(fd_near[7]),
    .fd_release(fd_release[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .res_last(res_last[7]),
    .res_ready(res_ready[7]),
    .ctl_cfar_scale(ctl_cfar_scale),
    .ctl_cfar_min(ctl_cfar_min),
    .ctl_a_min(ctl_a_min),
    .ctl_a_max(ctl_a_max),
    .ctl_k_min(ctl_k_min),
    .ctl_k_max(ctl_k_max),
    .ctl_busy(tile_busy[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |tile_busy;
    end
  end

  // result buses, one band register on the two western columns
  logic [7:0]       collect_valid;
  logic [7:0]       collect_last;
  logic [7:0][63:0] collect_data;

  vbs_result_stage u_result_stage_0 (
    .clk(core_clk),
    .rst(core_reset_q),
    .scan_en(scan_en),
    .in_valid(res_valid[0]),
    .in_last(res_last[0]),
    .in_data(res_data[0]),
    .out_valid(collect_valid[0]),
    .out_last(collect_last[0]),
    .out_data(collect_data[0])
  );

  vbs_result_stage u_result_stage_1 (
    .clk(core_clk),
    .rst(core_reset_q),
    .scan_en(scan_en),
    .in_valid(res_valid[1]),
    .in_last(res_last[1]),
    .in_data(res_data[1]),
    .out_valid(collect_valid[1]),
    .out_last(collect_last[1]),
    .out_data(collect_data[1])
  );

  vbs_result_stage u_result_stage_4 (
    .clk(core_clk),
    .rst(core_reset_q),
    .scan_en(scan_en),
    .in_valid(res_valid[4]),
    .in_last(res_last[4]),
    .in_data(res_data[4]),
    .out_valid(collect_valid[4]),
    .out_last(collect_last[4]),
    .out_data(collect_data[4])
  );

  vbs_result_stage u_result_stage_5 (
    .clk(core_clk),
    .rst(core_reset_q),
    .scan_en(scan_en),
    .in_valid(res_valid[5]),
    .in_last(res_last[5]),
    .in_data(res_data[5]),
    .out_valid(collect_valid[5]),
    .out_last(collect_last[5]),
    .out_data(collect_data[5])
  );

  assign collect_valid[2] = res_valid[2];
  assign collect_last[2] = res_last[2];
  assign collect_data[2] = res_data[2];

  assign collect_valid[3] = res_valid[3];
  assign collect_last[3] = res_last[3];
  assign collect_data[3] = res_data[3];

  assign collect_valid[6] = res_valid[6];
  assign collect_last[6] = res_last[6];
  assign collect_data[6] = res_data[6];

  assign collect_valid[7] = res_valid[7];
  assign collect_last[7] = res_last[7];
  assign collect_data[7] = res_data[7];

  // collector
  vbs_collector u_collector (
    .clk(core_clk),
    .rst(core_reset_q),
    .port_rst(core_port_reset),
    .scan_en(scan_en),
    .clear(clear_pulse),
    .res_valid(collect_valid),
    .res_last(collect_last),
    .res_data(collect_data),
    .res_ready(res_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .result_count(result_count),
    .abort_count(abort_count),
    .abort_seen(abort_seen)
  );

endmodule
