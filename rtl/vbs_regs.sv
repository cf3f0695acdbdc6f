module vbs_regs
  import vbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [7:0]  cfar_scale,
  output logic [15:0] cfar_min,
  output logic [19:0] a_min,
  output logic [19:0] a_max,
  output logic [15:0] k_min,
  output logic [15:0] k_max,
  output logic        commit,
  output logic        clear,

  input  logic [31:0] hist_count,
  input  logic [31:0] result_count,
  input  logic [31:0] abort_count,
  input  logic [31:0] short_count,
  input  logic [31:0] long_count,
  input  logic        short_seen,
  input  logic        long_seen,
  input  logic        abort_seen,
  input  logic        busy
);

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] CFAR_SCALE = 10'h004;
  localparam logic [9:0] CFAR_MIN = 10'h005;
  localparam logic [9:0] A_MIN = 10'h006;
  localparam logic [9:0] A_MAX = 10'h007;
  localparam logic [9:0] K_MIN = 10'h008;
  localparam logic [9:0] K_MAX = 10'h009;
  localparam logic [9:0] HIST_COUNT = 10'h00C;
  localparam logic [9:0] RESULT_COUNT = 10'h00D;
  localparam logic [9:0] ABORT_COUNT = 10'h00E;
  localparam logic [9:0] SHORT_COUNT = 10'h00F;
  localparam logic [9:0] LONG_COUNT = 10'h010;

  // write channel
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [9:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        address_taken;
  logic        data_taken;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;

  assign address_taken = s_axil_awvalid && awready_q;
  assign data_taken = s_axil_wvalid && wready_q;
  assign write_now = address_held_q && data_held_q && !bvalid_q;
  assign address_held_next = !write_now && (address_held_q || address_taken);
  assign data_held_next = !write_now && (data_held_q || data_taken);

  // handshake outputs take the earlier reset and are low before the unit enters reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= !address_held_next;
      wready_q <= !data_held_next;
      bvalid_q <= write_now || (bvalid_q && !s_axil_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
      if (address_taken) begin
        write_addr_q <= s_axil_awaddr[11:2];
      end
      if (data_taken) begin
        write_data_q <= s_axil_wdata;
        write_strobe_q <= s_axil_wstrb;
      end
    end
  end

  // shadow settings
  logic [7:0]  cfar_scale_q;
  logic [15:0] cfar_min_q;
  logic [19:0] a_min_q;
  logic [19:0] a_max_q;
  logic [15:0] k_min_q;
  logic [15:0] k_max_q;
  logic [31:0] old_word;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        shadow_clk;

  always_comb begin
    case (write_addr_q)
      CFAR_SCALE: old_word = {24'd0, cfar_scale_q};
      CFAR_MIN: old_word = {16'd0, cfar_min_q};
      A_MIN: old_word = {12'd0, a_min_q};
      A_MAX: old_word = {12'd0, a_max_q};
      K_MIN: old_word = {16'd0, k_min_q};
      K_MAX: old_word = {16'd0, k_max_q};
      default: old_word = '0;
    endcase
  end

  assign byte_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};
  assign merged = (write_data_q & byte_mask) | (old_word & ~byte_mask);

  vbs_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(write_now),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      cfar_scale_q <= CFAR_SCALE_RESET;
      cfar_min_q <= CFAR_MIN_RESET;
      a_min_q <= A_MIN_RESET;
      a_max_q <= A_MAX_RESET;
      k_min_q <= K_MIN_RESET;
      k_max_q <= K_MAX_RESET;
    end else begin
      case (write_addr_q)
        CFAR_SCALE: cfar_scale_q <= merged[7:0];
        CFAR_MIN: cfar_min_q <= merged[15:0];
        A_MIN: a_min_q <= merged[19:0];
        A_MAX: a_max_q <= merged[19:0];
        K_MIN: k_min_q <= merged[15:0];
        K_MAX: k_max_q <= merged[15:0];
        default: ;
      endcase
    end
  end

  // commands, each a level for one cycle
  logic control_write;
  logic commit_q;
  logic clear_q;

  assign control_write = write_now && write_addr_q == CONTROL && write_strobe_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      commit_q <= control_write && write_data_q[0];
      clear_q <= control_write && write_data_q[1];
    end
  end

  // read channel
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_word;
  logic        read_taken;
  logic        rvalid_next;

  assign read_taken = s_axil_arvalid && arready_q;
  assign rvalid_next = read_taken || (rvalid_q && !s_axil_rready);

  // counters and status are core_clk registers sampled directly, because the
  // two clocks are related and every path between them is timed
  always_comb begin
    case (s_axil_araddr[11:2])
      ID: read_word = ID_VALUE;
      STATUS: read_word = {23'd0, busy, 5'd0, abort_seen, long_seen, short_seen};
      CFAR_SCALE: read_word = {24'd0, cfar_scale_q};
      CFAR_MIN: read_word = {16'd0, cfar_min_q};
      A_MIN: read_word = {12'd0, a_min_q};
      A_MAX: read_word = {12'd0, a_max_q};
      K_MIN: read_word = {16'd0, k_min_q};
      K_MAX: read_word = {16'd0, k_max_q};
      HIST_COUNT: read_word = hist_count;
      RESULT_COUNT: read_word = result_count;
      ABORT_COUNT: read_word = abort_count;
      SHORT_COUNT: read_word = short_count;
      LONG_COUNT: read_word = long_count;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_q <= '0;
    end else if (read_taken) begin
      rdata_q <= read_word;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;

  assign cfar_scale = cfar_scale_q;
  assign cfar_min = cfar_min_q;
  assign a_min = a_min_q;
  assign a_max = a_max_q;
  assign k_min = k_min_q;
  assign k_max = k_max_q;
  assign commit = commit_q;
  assign clear = clear_q;

endmodule
