`timescale 1ps/1ps

module vbs_top_unit_tb;

  localparam int HALF = 472;

  // clocks, cfg_clk rising on every second core_clk rising edge
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #HALF;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #HALF;
      core_clk = 1'b0;
    end
  end

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [7:0]   s_axis_tuser = '0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [19:0]  scan_out;

  vbs_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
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
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CFAR_SCALE = 12'h010;
  localparam logic [11:0] CFAR_MIN = 12'h014;
  localparam logic [11:0] A_MIN = 12'h018;
  localparam logic [11:0] A_MAX = 12'h01C;
  localparam logic [11:0] K_MIN = 12'h020;
  localparam logic [11:0] K_MAX = 12'h024;
  localparam logic [11:0] HIST_COUNT = 12'h030;
  localparam logic [11:0] RESULT_COUNT = 12'h034;
  localparam logic [11:0] ABORT_COUNT = 12'h038;
  localparam logic [11:0] SHORT_COUNT = 12'h03C;
  localparam logic [11:0] LONG_COUNT = 12'h040;

  // checks
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // settings as the stand-in tile reports them
  typedef struct packed {
    logic [7:0]  scale;
    logic [15:0] cmin;
    logic [19:0] amin;
    logic [19:0] amax;
    logic [15:0] kmin;
    logic [15:0] kmax;
  } settings_t;

  localparam settings_t DEFAULTS = '{scale: 8'h30, cmin: 16'h0010, amin: 20'h00010, amax: 20'hFFFFF, kmin: 16'h0020, kmax: 16'h8000};

  settings_t live = DEFAULTS;

  // packets
  function automatic logic [15:0] bin_value(input int seed, input int i);
    logic [31:0] x;
    x = 32'(seed) * 32'h9E37_79B1 + 32'(i) * 32'h0000_9E3B + 32'(i * i);
    x = x ^ (x >> 13);
    x = x * 32'h5BD1_E995;
    return 16'(x[29:16]) & 16'h3FFF;
  endfunction

  typedef struct {
    int        beats;
    int        channel;
    int        cause;
    int        late_gap;
    int        seed;
  } packet_t;

  typedef struct {
    logic [63:0] beat [4];
    logic [63:0] other [4];
  } record_t;

  record_t expected_q [$];
  int      packets_sent = 0;
  int      shorts_sent = 0;
  int      longs_sent = 0;
  int      aborts_sent = 0;
  int      gap_chance = 10;

  function automatic logic [15:0] packet_bin(input packet_t p, input int i);
    logic [15:0] b;
    if (i >= 8 * p.beats) begin
      return 16'd0;
    end
    b = bin_value(p.seed, i);
    if (i == 0) begin
      b[15:14] = 2'(p.cause);
    end
    return b;
  endfunction

  function automatic record_t expect_record(input packet_t p, input settings_t s);
    record_t     r;
    logic [31:0] sum;
    logic [31:0] moment;
    logic [63:0] hash;
    logic [1:0]  flags;
    logic [15:0] b;
    sum = 0;
    moment = 0;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < 1024; i++) begin
      b = packet_bin(p, i);
      sum = sum + 32'(b);
      moment = moment + 32'(i) * 32'(b);
      hash = (hash ^ {48'd0, b}) * 64'h0000_0100_0000_01B3;
    end
    flags = {p.beats > 128, p.beats < 128};
    r.beat[0] = {s.scale, s.amax, s.amin, 2'b00, 1'b0, 1'b0, 2'(p.cause), flags, 8'(p.channel)};
    r.beat[1] = {moment, sum};
    r.beat[2] = hash;
    r.beat[3] = {5'd0, 11'd1024, s.kmax, s.kmin, s.cmin};
    return r;
  endfunction

  task automatic put_beat(input logic [127:0] data, input logic [7:0] user, input logic last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  bit        either = 1'b0;
  settings_t either_settings;

  task automatic send_packet(input packet_t p);
    logic [127:0] data;
    logic [7:0]   user;
    record_t      r;
    r = expect_record(p, live);
    r.other = either ? expect_record(p, either_settings).beat : r.beat;
    expected_q.push_back(r);
    packets_sent++;
    if (p.beats < 128) shorts_sent++;
    if (p.beats > 128) longs_sent++;
    if (p.cause != 0) aborts_sent++;
    for (int n = 0; n < p.beats; n++) begin
      if (n == p.beats - 1 && p.late_gap > 0) begin
        repeat (p.late_gap) @(negedge core_clk);
      end else if ($urandom_range(99) < gap_chance) begin
        repeat ($urandom_range(1, 4)) @(negedge core_clk);
      end
      for (int j = 0; j < 8; j++) begin
        data[16*j +: 16] = n < 128 ? packet_bin(p, 8 * n + j) : 16'($urandom);
      end
      user = n == 0 ? 8'(p.channel) : 8'($urandom);
      put_beat(data, user, n == p.beats - 1);
    end
  endtask

  function automatic packet_t make_packet(input int beats, input int cause, input int late_gap);
    packet_t p;
    p.beats = beats;
    p.channel = $urandom_range(255);
    p.cause = cause;
    p.late_gap = late_gap;
    p.seed = $urandom;
    return p;
  endfunction

  // result receiver
  int          ready_chance = 70;
  int          records_seen = 0;
  int          beat_count = 0;
  record_t     current;
  logic        receive_enable = 1'b1;
  int          first_result_cycle = 0;
  int          last_result_cycle = 0;
  int          cycle = 0;

  always @(negedge core_clk) begin
    cycle++;
    m_axis_tready = receive_enable && $urandom_range(99) < ready_chance;
    if (m_axis_tvalid && m_axis_tready) begin
      current.beat[beat_count] = m_axis_tdata;
      check(m_axis_tlast == (beat_count == 3), $sformatf("tlast on beat %0d of record %0d", beat_count, records_seen));
      if (m_axis_tlast || beat_count == 3) begin
        if (expected_q.size() == 0) begin
          check(1'b0, $sformatf("record %0d arrived with none expected", records_seen));
        end else begin
          record_t e;
          e = expected_q.pop_front();
          check(e.beat == current.beat || e.other == current.beat, $sformatf("record %0d: got %h %h %h %h, expected %h %h %h %h", records_seen,
                current.beat[0], current.beat[1], current.beat[2], current.beat[3], e.beat[0], e.beat[1], e.beat[2], e.beat[3]));
        end
        records_seen++;
        if (first_result_cycle == 0) first_result_cycle = cycle;
        last_result_cycle = cycle;
        beat_count = 0;
      end else begin
        beat_count++;
      end
    end
  end

  task automatic wait_results(input int limit);
    int n;
    n = 0;
    while (expected_q.size() != 0 && n < limit) begin
      @(negedge core_clk);
      n++;
    end
    check(expected_q.size() == 0, $sformatf("%0d results still missing after %0d cycles", expected_q.size(), limit));
    expected_q.delete();
  endtask

  // AXI4-Lite master on cfg_clk
  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, input int data_delay);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int n;
    cfg_step();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = data_delay == 0;
    address_done = 1'b0;
    data_done = 1'b0;
    n = 0;
    while (!(address_done && data_done)) begin
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      cfg_step();
      n++;
      if (address_now) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (data_delay > 0 && n == data_delay) begin
        s_axil_wvalid = 1'b1;
      end
      if (n > 100) begin
        check(1'b0, $sformatf("write to %h not accepted", addr));
        return;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      cfg_step();
    end
    check(s_axil_bresp == 2'b00, "bresp OKAY");
    cfg_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    int n;
    cfg_step();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    n = 0;
    while (!s_axil_arready && n < 100) begin
      cfg_step();
      n++;
    end
    cfg_step();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && n < 100) begin
      cfg_step();
      n++;
    end
    data = s_axil_rdata;
    check(s_axil_rresp == 2'b00 && n < 100, $sformatf("read of %h answered OKAY", addr));
    cfg_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(addr, data);
    check(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic expect_counters(input int hist, input int results, input int aborts, input int shorts, input int longs);
    expect_register(HIST_COUNT, 32'(hist), "HIST_COUNT");
    expect_register(RESULT_COUNT, 32'(results), "RESULT_COUNT");
    expect_register(ABORT_COUNT, 32'(aborts), "ABORT_COUNT");
    expect_register(SHORT_COUNT, 32'(shorts), "SHORT_COUNT");
    expect_register(LONG_COUNT, 32'(longs), "LONG_COUNT");
    expect_register(STATUS, {29'd0, aborts != 0, longs != 0, shorts != 0}, "STATUS");
  endtask

  task automatic expect_shadow(input settings_t s);
    expect_register(CFAR_SCALE, {24'd0, s.scale}, "CFAR_SCALE");
    expect_register(CFAR_MIN, {16'd0, s.cmin}, "CFAR_MIN");
    expect_register(A_MIN, {12'd0, s.amin}, "A_MIN");
    expect_register(A_MAX, {12'd0, s.amax}, "A_MAX");
    expect_register(K_MIN, {16'd0, s.kmin}, "K_MIN");
    expect_register(K_MAX, {16'd0, s.kmax}, "K_MAX");
  endtask

  task automatic clear_counts();
    packets_sent = 0;
    shorts_sent = 0;
    longs_sent = 0;
    aborts_sent = 0;
  endtask

  // a mixed batch: normal, short on odd and even beats, long, aborted fits
  task automatic send_mixed();
    int lengths [12] = '{128, 1, 128, 2, 127, 128, 100, 129, 128, 64, 140, 128};
    int causes [12] = '{0, 0, 1, 0, 0, 2, 0, 0, 3, 0, 1, 0};
    for (int i = 0; i < 12; i++) begin
      send_packet(make_packet(lengths[i], causes[i], 0));
    end
  endtask

  // no port offers a handshake while the logic behind it is in reset
  int reset_accepts = 0;

  always @(negedge core_clk) begin
    if (dut.core_reset_q && (s_axis_tready || m_axis_tvalid)) reset_accepts++;
    if (dut.cfg_reset_q && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) reset_accepts++;
  end

  // events as the counters see them, to find a CLEAR on the edge of an event
  int probe_hist = 0;
  int probe_short = 0;
  int coincidences = 0;

  always @(negedge core_clk) begin
    if (dut.clear_pulse) begin
      probe_hist = int'(dut.u_ingest.packet_event_q);
      probe_short = int'(dut.u_ingest.short_event_q);
      if (dut.u_ingest.packet_event_q) coincidences++;
    end else begin
      probe_hist += int'(dut.u_ingest.packet_event_q);
      probe_short += int'(dut.u_ingest.short_event_q);
    end
  end

  initial begin
    logic [31:0] data;
    settings_t   shadow;
    int          start_cycle;

    // reset with a beat already waiting
    s_axis_tvalid = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    repeat (4) @(negedge core_clk);

    // identification and defaults
    expect_register(ID, 32'h5642_5301, "ID");
    expect_register(CONTROL, 32'd0, "CONTROL");
    expect_register(12'h100, 32'd0, "unmapped 0x100");
    expect_shadow(DEFAULTS);
    expect_counters(0, 0, 0, 0, 0);

    // mixed packets with random gaps and back-pressure
    send_mixed();
    send_packet(make_packet(130, 0, 300));
    send_packet(make_packet(128, 0, 0));
    wait_results(20000);
    check(records_seen == 14, $sformatf("%0d records after the first batch", records_seen));
    expect_counters(packets_sent, packets_sent, aborts_sent, shorts_sent, longs_sent);

    // settings written, not committed
    shadow = '{scale: 8'h55, cmin: 16'h1234, amin: 20'h00123, amax: 20'h54321, kmin: 16'h0101, kmax: 16'hBB00};
    write_register(CFAR_SCALE, 32'h0000_0055, 4'b1111, 0);
    write_register(CFAR_MIN, 32'hFFFF_1234, 4'b1111, 3);
    write_register(A_MIN, 32'h0000_0123, 4'b1111, 0);
    write_register(A_MAX, 32'h0005_4321, 4'b0111, 1);
    write_register(K_MIN, 32'h0000_0101, 4'b0011, 0);
    write_register(K_MAX, 32'hAAAA_BBCC, 4'b0010, 0);
    write_register(ID, 32'h0, 4'b1111, 0);
    expect_register(ID, 32'h5642_5301, "ID after a write");
    expect_shadow(shadow);

    // a read in the cycle of a write returns the value before it
    fork
      write_register(CFAR_MIN, 32'h0000_4321, 4'b1111, 0);
      expect_register(CFAR_MIN, 32'h0000_1234, "CFAR_MIN read with its write");
    join
    expect_register(CFAR_MIN, 32'h0000_4321, "CFAR_MIN after the write");
    write_register(CFAR_MIN, 32'h0000_1234, 4'b1111, 0);

    for (int i = 0; i < 4; i++) begin
      send_packet(make_packet(128, 0, 0));
    end
    wait_results(8000);

    // commit, then new takes see every new value
    write_register(CONTROL, 32'h1, 4'b0001, 0);
    live = shadow;
    for (int i = 0; i < 4; i++) begin
      send_packet(make_packet(128, 0, 0));
    end
    wait_results(8000);

    // clear
    write_register(CONTROL, 32'h2, 4'b0001, 0);
    clear_counts();
    expect_counters(0, 0, 0, 0, 0);
    expect_register(CONTROL, 32'd0, "CONTROL after CLEAR");

    // sustained run, back to back, m_axis always ready
    gap_chance = 0;
    ready_chance = 100;
    start_cycle = records_seen;
    first_result_cycle = 0;
    for (int i = 0; i < 40; i++) begin
      send_packet(make_packet(128, i % 9 == 4 ? 1 : 0, 0));
    end
    wait_results(20000);
    $display("sustained: %0d results, %0d cycles apart on average", records_seen - start_cycle,
             (last_result_cycle - first_result_cycle) / (records_seen - start_cycle - 1));
    expect_counters(packets_sent, packets_sent, aborts_sent, shorts_sent, longs_sent);

    // CLEAR swept across a packet end
    for (int d = 0; d < 24; d++) begin
      fork
        begin
          repeat (d) @(negedge core_clk);
          send_packet(make_packet(1, 0, 0));
        end
        write_register(CONTROL, 32'h2, 4'b0001, 0);
      join
      wait_results(4000);
      expect_register(HIST_COUNT, 32'(probe_hist), $sformatf("HIST_COUNT with CLEAR %0d cycles ahead", d));
      expect_register(SHORT_COUNT, 32'(probe_short), $sformatf("SHORT_COUNT with CLEAR %0d cycles ahead", d));
      expect_register(STATUS, {31'd0, probe_short != 0}, $sformatf("STATUS with CLEAR %0d cycles ahead", d));
    end
    check(coincidences > 0, "a CLEAR met a packet end on one core edge");
    write_register(CONTROL, 32'h2, 4'b0001, 0);
    clear_counts();

    // long back-pressure
    gap_chance = 10;
    ready_chance = 0;
    send_mixed();
    repeat (6000) @(negedge core_clk);
    expect_register(HIST_COUNT, 32'(packets_sent), "HIST_COUNT under back-pressure");
    read_register(STATUS, data);
    check(data[8], "STATUS shows a busy tile under back-pressure");
    ready_chance = 70;
    wait_results(20000);
    expect_counters(packets_sent, packets_sent, aborts_sent, shorts_sent, longs_sent);

    // cfg reset alone in mid-traffic keeps the counters and the histograms
    either = 1'b1;
    either_settings = DEFAULTS;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send_packet(make_packet(128, 0, 0));
        end
      end
      begin
        repeat (150) @(negedge core_clk);
        cfg_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (160) @(negedge core_clk);
        expect_register(K_MAX, 32'h0000_8000, "K_MAX read issued during the cfg reset");
      end
    join
    either = 1'b0;
    wait_results(20000);
    expect_shadow(DEFAULTS);
    expect_counters(packets_sent, packets_sent, aborts_sent, shorts_sent, longs_sent);
    live = DEFAULTS;
    send_packet(make_packet(128, 0, 0));
    wait_results(4000);

    // commit, then core reset alone keeps the settings
    write_register(K_MAX, 32'h0000_4000, 4'b1111, 0);
    write_register(CONTROL, 32'h1, 4'b0001, 0);
    live.kmax = 16'h4000;
    shadow = live;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    clear_counts();
    expect_counters(0, 0, 0, 0, 0);
    expect_shadow(shadow);
    send_packet(make_packet(128, 0, 0));
    wait_results(4000);
    check(dut.u_tile_0.takes == 1, "first packet after a core reset goes to tile 0");

    // core reset in the middle of a packet
    send_packet(make_packet(128, 0, 0));
    for (int n = 0; n < 40; n++) begin
      put_beat({8{16'h1111}}, 8'h00, 1'b0);
    end
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    expected_q.delete();
    beat_count = 0;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    clear_counts();
    for (int i = 0; i < 3; i++) begin
      send_packet(make_packet(128, 0, 0));
    end
    wait_results(4000);
    check(dut.u_tile_0.takes == 1 && dut.u_tile_2.takes == 1, "rotation restarts at tile 0 after a core reset");
    expect_counters(3, 3, 0, 0, 0);

    check(reset_accepts == 0, $sformatf("%0d handshakes offered during a reset", reset_accepts));
    expect_register(STATUS, 32'd0, "STATUS when idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
