module vbs_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 128;
  localparam int WORDS = 64;
  localparam int TILES = 8;
  localparam logic [31:0] ID_VALUE = 32'h5642_5301;

  // case groups of model/gen_bench_cases.py
  localparam int WORKLOAD = 1;
  localparam int DIVERGENCE = 2;
  localparam int SETTINGS = 3;
  localparam int PACKETS = 4;
  localparam int POOL = 6;

  localparam int SCENE_LINES = 256 * BEATS;
  localparam int CASE_LINES = 256;
  localparam int SET_LINES = 256 * 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int DEFAULT_SET = 0;
  localparam int ALTERNATE_SET = 1;

  // a tile with no work is taken to latch its settings within this many cycles of the tlast beat
  localparam int TAKE_CYCLES = 60;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CFAR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_CFAR_MIN = 12'h014;
  localparam logic [11:0] ADDR_A_MIN = 12'h018;
  localparam logic [11:0] ADDR_A_MAX = 12'h01C;
  localparam logic [11:0] ADDR_K_MIN = 12'h020;
  localparam logic [11:0] ADDR_K_MAX = 12'h024;
  localparam logic [11:0] ADDR_HIST_COUNT = 12'h030;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h034;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h038;
  localparam logic [11:0] ADDR_SHORT_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_LONG_COUNT = 12'h040;

  logic          core_clk;
  logic          cfg_clk;
  logic          core_rst_n;
  logic          cfg_rst_n;
  logic [127:0]  s_axis_tdata;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic          s_axis_tlast;
  logic [7:0]    s_axis_tuser;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic          m_axis_tlast;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [127:0] scene_beats [SCENE_LINES];
  logic [63:0]  case_lines [CASE_LINES];
  logic [63:0]  expect_beats [CASE_LINES * 8];
  logic [31:0]  set_words [SET_LINES];
  int           case_count;

  function automatic int case_group(int index);
    return int'(case_lines[index][63:56]);
  endfunction

  function automatic int case_set(int index, int variant);
    return variant == 0 ? int'(case_lines[index][55:48]) : int'(case_lines[index][47:40]);
  endfunction

  function automatic logic [1:0] case_flags(int index);
    return case_lines[index][37:36];
  endfunction

  function automatic bit case_gap(int index);
    return case_lines[index][32];
  endfunction

  function automatic int case_beats(int index);
    return int'(case_lines[index][31:16]);
  endfunction

  function automatic logic [7:0] case_channel(int index);
    return case_lines[index][15:8];
  endfunction

  function automatic logic [127:0] scene_beat(int index, int beat);
    return scene_beats[int'(case_lines[index][7:0]) * BEATS + beat];
  endfunction

  function automatic logic [63:0] expected_beat(int index, int variant, int beat);
    return expect_beats[index * 8 + variant * 4 + beat];
  endfunction

  function automatic logic [31:0] set_value(int set, int field);
    return set_words[set * 8 + field];
  endfunction

  function automatic int count_group(int group);
    int count;
    count = 0;
    for (int n = 0; n < case_count; n++) begin
      if (case_group(n) == group) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int group_case(int group, int position);
    int seen;
    seen = 0;
    for (int n = 0; n < case_count; n++) begin
      if (case_group(n) == group) begin
        if (seen == position) begin
          return n;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // test control
  string test;
  int    cycle;
  int    errors;
  int    watchdog_cycles;

  task automatic fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $finish;
    end
  endtask

  // cfg_clk toggles on every rising edge of core_clk, so the rising edges coincide
  real period_ns;
  int  period_ps;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // expected counters and sticky bits
  int  count_hist;
  int  count_result;
  int  count_abort;
  int  count_short;
  int  count_long;
  bit  sticky_short;
  bit  sticky_long;
  bit  sticky_abort;

  task automatic clear_counts();
    count_hist = 0;
    count_result = 0;
    count_abort = 0;
    count_short = 0;
    count_long = 0;
    sticky_short = 1'b0;
    sticky_long = 1'b0;
    sticky_abort = 1'b0;
  endtask

  // expected records, with the settings sets each may show
  int  expect_case [$];
  int  expect_first [$];
  int  expect_second [$];

  // histogram stream master
  int  send_case [$];
  int  send_first [$];
  int  send_second [$];
  int  packet_case;
  int  packet_first;
  int  packet_second;
  int  packet_beat;
  int  gap_left;
  bit  s_fire;
  int  tvalid_percent;
  bit  hold_last;
  int  release_last_cycle;
  int  last_parity;
  int  packets_done;
  int  tlast_cycle;
  int  pad_check_left;
  int  send_spacing;
  int  switch_cycle;
  int  first_beat_due;

  task automatic stream_reset();
    packet_case = -1;
    packet_beat = 0;
    gap_left = 0;
    s_fire = 1'b0;
    pad_check_left = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tuser = 8'($urandom);
  endtask

  task automatic complete_packet();
    logic [1:0] flags;
    flags = case_flags(packet_case);

    // a packet whose take may straddle a settings change is held to one set when far enough from it
    if (packet_first != packet_second && switch_cycle >= 0) begin
      if (cycle <= switch_cycle - TAKE_CYCLES) begin
        packet_second = packet_first;
      end else if (cycle >= switch_cycle + 8) begin
        packet_first = packet_second;
      end
    end
    expect_case.push_back(packet_case);
    expect_first.push_back(packet_first);
    expect_second.push_back(packet_second);
    packets_done++;
    tlast_cycle = cycle;
    count_hist++;
    if (flags[0]) begin
      count_short++;
      sticky_short = 1'b1;
      pad_check_left = WORDS - 1 - packet_beat / 2 + (packet_beat % 2 == 0 ? 1 : 0);
    end
    if (flags[1]) begin
      count_long++;
      sticky_long = 1'b1;
    end
  endtask

  task automatic stream_step();
    bit present;
    bit last;

    // beat taken at the last edge
    if (s_fire) begin
      if (packet_beat == case_beats(packet_case) - 1) begin
        complete_packet();
        packet_case = -1;
      end else begin
        packet_beat++;
        if (case_gap(packet_case) && packet_beat == case_beats(packet_case) - 1) begin
          gap_left = 200;
        end
      end
    end
    if (pad_check_left > 0) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high while a short packet is padded");
      end
      pad_check_left--;
    end
    if (packet_case < 0 && send_case.size() > 0 && cycle >= tlast_cycle + send_spacing) begin
      packet_case = send_case.pop_front();
      packet_first = send_first.pop_front();
      packet_second = send_second.pop_front();
      packet_beat = 0;
    end

    // a beat once offered stays until it is taken
    last = packet_case >= 0 && packet_beat == case_beats(packet_case) - 1;
    if (s_axis_tvalid && !s_fire) begin
      present = 1'b1;
    end else begin
      present = packet_case >= 0 && gap_left == 0 && ($urandom % 100) < tvalid_percent;
      if (last && (hold_last || cycle < release_last_cycle)) begin
        present = 1'b0;
      end
      if (last && last_parity >= 0 && cfg_clk != last_parity[0]) begin
        present = 1'b0;
      end
    end
    if (gap_left > 0) begin
      gap_left--;
    end

    if (present) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = last;
      s_axis_tdata = packet_beat < BEATS ? scene_beat(packet_case, packet_beat) : {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = packet_beat == 0 ? case_channel(packet_case) : 8'($urandom);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = 8'($urandom);
    end
    s_fire = s_axis_tvalid && s_axis_tready;

    // a beat offered as the core reset ends is taken by the fourth edge
    if (cycle == core_reset_end && s_axis_tvalid) begin
      first_beat_due = cycle + 3;
    end
    if (first_beat_due > 0 && s_fire) begin
      first_beat_due = 0;
    end else if (first_beat_due > 0 && cycle >= first_beat_due) begin
      fail("a beat offered as the core reset ended was not taken by the fourth edge");
      first_beat_due = 0;
    end
  endtask

  // result stream receiver
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int           ready_mode;
  int           ready_percent;
  bit           hold_beat3;
  int           release_beat3_cycle;
  int           beat3_releases;
  int           beat3_parity;
  bit           m_accept;
  bit           m_prev_valid;
  logic [63:0]  m_prev_data;
  logic         m_prev_last;
  logic [63:0]  record_beats [4];
  int           record_beat;
  int           records;
  int           record_cycle [$];
  int           seen_set [$];
  int           reset_on_beat;

  task automatic receiver_reset();
    m_axis_tready = 1'b0;
    m_accept = 1'b0;
    m_prev_valid = 1'b0;
    record_beat = 0;
  endtask

  function automatic int set_variant(int index, int set);
    if (set == case_set(index, 0)) begin
      return 0;
    end
    if (set == case_set(index, 1)) begin
      return 1;
    end
    return -1;
  endfunction

  task automatic check_record();
    int index;
    int sets [2];
    int variant;
    int matched;
    bit same;

    if (expect_case.size() == 0) begin
      fail("result record without a packet");
      return;
    end
    index = expect_case.pop_front();
    sets[0] = expect_first.pop_front();
    sets[1] = expect_second.pop_front();
    matched = -1;
    for (int n = 1; n >= 0; n--) begin
      variant = set_variant(index, sets[n]);
      if (variant < 0) begin
        fail($sformatf("case %0d has no record under settings set %0d", index, sets[n]));
        return;
      end
      same = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (record_beats[b] !== expected_beat(index, variant, b)) begin
          same = 1'b0;
        end
      end
      if (same) begin
        matched = sets[n];
      end
    end
    if (matched < 0) begin
      variant = set_variant(index, sets[0]);
      if (sets[0] == sets[1]) begin
        fail($sformatf("record %0d (case %0d, channel %02x) differs from the model", records, index, case_channel(index)));
      end else begin
        fail($sformatf("record %0d (case %0d, channel %02x) matches neither settings set, a mixture", records, index, case_channel(index)));
      end
      for (int b = 0; b < 4; b++) begin
        $display("  beat %0d seen %016x expected %016x", b, record_beats[b], expected_beat(index, variant, b));
      end
    end
    seen_set.push_back(matched);
    records++;
    record_cycle.push_back(cycle);
    count_result++;
    if (record_beats[0][11:10] != 2'd0) begin
      count_abort++;
      sticky_abort = 1'b1;
    end
  endtask

  task automatic receiver_step();
    // an offered beat stays unchanged until taken
    if (m_prev_valid && !m_accept) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end else if (m_axis_tdata !== m_prev_data || m_axis_tlast !== m_prev_last) begin
        fail("m_axis beat changed while it waited for tready");
      end
    end

    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      default: m_axis_tready = ($urandom % 100) < ready_percent;
    endcase
    if (record_beat == 3 && ((hold_beat3 && beat3_releases == 0) || cycle < release_beat3_cycle
                             || (beat3_parity >= 0 && cfg_clk != beat3_parity[0]))) begin
      m_axis_tready = 1'b0;
    end
    if (record_beat == 3 && m_axis_tvalid && m_axis_tready && hold_beat3) begin
      beat3_releases--;
    end

    m_accept = m_axis_tvalid && m_axis_tready;
    m_prev_valid = m_axis_tvalid;
    m_prev_data = m_axis_tdata;
    m_prev_last = m_axis_tlast;
    if (m_accept) begin
      record_beats[record_beat] = m_axis_tdata;
      if (m_axis_tlast != (record_beat == 3)) begin
        fail($sformatf("m_axis_tlast %0d on beat %0d of a record", m_axis_tlast, record_beat));
        record_beat = 0;
      end else if (record_beat == 3) begin
        record_beat = 0;
        check_record();
      end else begin
        record_beat++;
      end
      if (reset_on_beat == 4 && record_beat == 0) begin
        reset_on_beat = -1;
        core_reset_request = CORE_RESET_CYCLES;
      end
    end
  endtask

  // AXI4-Lite master, driven half a core cycle before each cfg_clk edge
  typedef struct {
    int           kind;
    logic [11:0]  addr;
    logic [31:0]  data;
    logic [3:0]   strb;
    int           aw_delay;
    int           w_delay;
    int           ready_delay;
    int           start_cycle;
  } axil_request_t;

  localparam int AXIL_WRITE = 0;
  localparam int AXIL_READ = 1;
  localparam int AXIL_BOTH = 2;

  axil_request_t axil_queue [$];
  axil_request_t axil_now;
  bit            axil_busy;
  int            axil_issued;
  int            axil_completed;
  bit            axil_dropped;
  logic [31:0]   axil_read_data;
  bit            aw_done;
  bit            w_done;
  bit            ar_done;
  bit            b_done;
  bit            r_done;
  bit            aw_fire;
  bit            w_fire;
  bit            ar_fire;
  bit            b_fire;
  bit            r_fire;
  int            aw_wait;
  int            w_wait;
  int            b_wait;
  int            r_wait;
  bit            b_prev_valid;
  bit            r_prev_valid;
  logic [31:0]   r_prev_data;
  int            w_fire_cycle;
  int            ar_fire_cycle;
  int            axil_edges_left;

  // the transfer under way is abandoned, queued ones start after the reset
  task automatic axil_reset();
    if (axil_busy) begin
      axil_dropped = 1'b1;
      axil_completed++;
    end
    axil_busy = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;
    b_prev_valid = 1'b0;
    r_prev_valid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_step();
    // handshakes of the last cfg_clk edge
    if (aw_fire) begin
      aw_done = 1'b1;
    end
    if (w_fire) begin
      w_done = 1'b1;
    end
    if (ar_fire) begin
      ar_done = 1'b1;
    end
    if (b_fire) begin
      b_done = 1'b1;
    end
    if (r_fire) begin
      r_done = 1'b1;
    end

    if (b_prev_valid && !b_fire && !s_axil_bvalid) begin
      fail("s_axil_bvalid fell before bready");
    end
    if (r_prev_valid && !r_fire && (!s_axil_rvalid || s_axil_rdata !== r_prev_data)) begin
      fail("s_axil_rvalid or rdata changed before rready");
    end
    if (s_axil_bvalid && !(axil_busy && axil_now.kind != AXIL_READ && aw_done && w_done && !b_done)) begin
      fail("s_axil_bvalid without a write waiting for its response");
    end
    if (s_axil_rvalid && !(axil_busy && axil_now.kind != AXIL_WRITE && ar_done && !r_done)) begin
      fail("s_axil_rvalid without a read waiting for its data");
    end

    if (axil_busy && (axil_now.kind == AXIL_READ || b_done) && (axil_now.kind == AXIL_WRITE || r_done)) begin
      axil_busy = 1'b0;
      axil_completed++;
    end
    if (!axil_busy && axil_queue.size() > 0 && cycle >= axil_queue[0].start_cycle) begin
      axil_now = axil_queue.pop_front();
      axil_busy = 1'b1;
      aw_done = axil_now.kind == AXIL_READ;
      w_done = axil_now.kind == AXIL_READ;
      b_done = axil_now.kind == AXIL_READ;
      ar_done = axil_now.kind == AXIL_WRITE;
      r_done = axil_now.kind == AXIL_WRITE;
      aw_wait = axil_now.aw_delay;
      w_wait = axil_now.w_delay;
      b_wait = axil_now.ready_delay;
      r_wait = axil_now.ready_delay;
    end

    if (axil_edges_left > 0) begin
      axil_edges_left--;
    end
    s_axil_awvalid = axil_busy && !aw_done && aw_wait == 0;
    s_axil_awaddr = s_axil_awvalid ? axil_now.addr : 12'($urandom);
    s_axil_wvalid = axil_busy && !w_done && w_wait == 0;
    s_axil_wdata = s_axil_wvalid ? axil_now.data : $urandom;
    s_axil_wstrb = s_axil_wvalid ? axil_now.strb : 4'($urandom);
    s_axil_arvalid = axil_busy && !ar_done;
    s_axil_araddr = s_axil_arvalid ? axil_now.addr : 12'($urandom);
    if (aw_wait > 0) begin
      aw_wait--;
    end
    if (w_wait > 0) begin
      w_wait--;
    end
    s_axil_bready = b_wait == 0;
    if (s_axil_bvalid && b_wait > 0) begin
      b_wait--;
    end
    s_axil_rready = r_wait == 0;
    if (s_axil_rvalid && r_wait > 0) begin
      r_wait--;
    end

    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    b_fire = s_axil_bvalid && s_axil_bready;
    r_fire = s_axil_rvalid && s_axil_rready;
    if (w_fire) begin
      w_fire_cycle = cycle;
    end

    // an access offered as the cfg reset ends is taken by the fourth cfg_clk edge
    if (axil_edges_left > 0 && (aw_fire || ar_fire)) begin
      axil_edges_left = 0;
    end else if (axil_edges_left == 1) begin
      fail("an AXI4-Lite access offered as the cfg reset ended was not taken by the fourth edge");
    end
    if (ar_fire) begin
      ar_fire_cycle = cycle;
    end
    if (b_fire && s_axil_bresp != 2'b00) begin
      fail($sformatf("write response %0d, expected OKAY", s_axil_bresp));
    end
    if (r_fire) begin
      axil_read_data = s_axil_rdata;
      if (s_axil_rresp != 2'b00) begin
        fail($sformatf("read response %0d, expected OKAY", s_axil_rresp));
      end
    end
    b_prev_valid = s_axil_bvalid;
    r_prev_valid = s_axil_rvalid;
    r_prev_data = s_axil_rdata;
  endtask

  // resets
  int  core_reset_request;
  int  cfg_reset_request;
  int  core_reset_left;
  int  cfg_reset_left;
  int  core_reset_start;
  int  core_reset_end;
  int  cfg_reset_start;
  int  cfg_reset_end;

  task automatic port_checks();
    if (core_reset_start >= 0 && cycle >= core_reset_start + 6 && cycle <= core_reset_end + 2) begin
      if (s_axis_tready || m_axis_tvalid) begin
        fail("s_axis_tready or m_axis_tvalid high while the core reset is asserted inside the block");
      end
    end
    if (cfg_reset_start >= 0 && cycle >= cfg_reset_start + 10 && cycle <= cfg_reset_end + 4) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("an AXI4-Lite ready or valid is high while the cfg reset is asserted inside the block");
      end
    end
  endtask

  always @(negedge core_clk) begin
    bit cfg_point;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR %s cycle %0d: watchdog", test, cycle);
      $display("BENCH FAIL %s: watchdog after %0d cycles", test, watchdog_cycles);
      $finish;
    end
    cfg_point = !cfg_clk;
    port_checks();

    // a reset on a result beat comes with the beat, so the receiver never takes it
    if (reset_on_beat >= 0 && reset_on_beat < 4 && core_rst_n && m_axis_tvalid && record_beat == reset_on_beat) begin
      reset_on_beat = -1;
      core_reset_request = CORE_RESET_CYCLES;
    end
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_start = cycle;
      core_reset_end = cycle + core_reset_left;
    end
    if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end
    if (cfg_reset_request > 0) begin
      cfg_reset_left = 2 * cfg_reset_request;
      cfg_reset_request = 0;
      cfg_reset_start = cycle;
      cfg_reset_end = cycle + cfg_reset_left;
    end
    if (cfg_reset_left > 0) begin
      cfg_rst_n = 1'b0;
      cfg_reset_left--;
    end else begin
      if (!cfg_rst_n && axil_queue.size() > 0 && axil_queue[0].start_cycle <= cycle) begin
        axil_edges_left = 5;
      end
      cfg_rst_n = 1'b1;
    end

    // stream neighbours share core_rst_n and the AXI4-Lite master cfg_rst_n
    if (!core_rst_n) begin
      stream_reset();
      receiver_reset();
      expect_case.delete();
      expect_first.delete();
      expect_second.delete();
      clear_counts();
    end else begin
      stream_step();
      receiver_step();
    end
    if (cfg_point) begin
      if (!cfg_rst_n) begin
        axil_reset();
      end else begin
        axil_step();
      end
    end
  end

  // sequencing, on the rising edge so that the models read settled values
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_records(int count);
    while (records < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet();
    while (send_case.size() > 0 || packet_case >= 0 || expect_case.size() > 0 || record_beat != 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
  endtask

  task automatic wait_resets();
    while (core_reset_request > 0 || cfg_reset_request > 0 || core_reset_left > 0 || cfg_reset_left > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic send(int index, int first = -1, int second = -1);
    send_case.push_back(index);
    send_first.push_back(first < 0 ? live_set : first);
    send_second.push_back(second < 0 ? (first < 0 ? live_set : first) : second);
  endtask

  // register access
  task automatic axil_issue(axil_request_t request, output logic [31:0] data, output bit dropped);
    int target;
    axil_dropped = 1'b0;
    axil_queue.push_back(request);
    axil_issued++;
    target = axil_issued;
    while (axil_completed < target) begin
      @(posedge core_clk);
    end
    data = axil_read_data;
    dropped = axil_dropped;
  endtask

  function automatic axil_request_t request(int kind, logic [11:0] addr, logic [31:0] data = '0, logic [3:0] strb = 4'hF);
    axil_request_t made;
    made.kind = kind;
    made.addr = addr;
    made.data = data;
    made.strb = strb;
    made.aw_delay = 0;
    made.w_delay = 0;
    made.ready_delay = 0;
    made.start_cycle = 0;
    return made;
  endfunction

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    bit dropped;
    axil_issue(request(AXIL_WRITE, addr, data, strb), unused, dropped);
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data);
    bit dropped;
    axil_issue(request(AXIL_READ, addr), data, dropped);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    axil_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08x, expected %08x", name, data, expected));
    end
  endtask

  function automatic logic [31:0] status_value(bit busy);
    return {23'd0, busy, 5'd0, sticky_abort, sticky_long, sticky_short};
  endfunction

  task automatic expect_counters();
    expect_register(ADDR_HIST_COUNT, count_hist, "HIST_COUNT");
    expect_register(ADDR_RESULT_COUNT, count_result, "RESULT_COUNT");
    expect_register(ADDR_ABORT_COUNT, count_abort, "ABORT_COUNT");
    expect_register(ADDR_SHORT_COUNT, count_short, "SHORT_COUNT");
    expect_register(ADDR_LONG_COUNT, count_long, "LONG_COUNT");
  endtask

  task automatic expect_settings(int set);
    expect_register(ADDR_CFAR_SCALE, set_value(set, 0), "CFAR_SCALE");
    expect_register(ADDR_CFAR_MIN, set_value(set, 1), "CFAR_MIN");
    expect_register(ADDR_A_MIN, set_value(set, 2), "A_MIN");
    expect_register(ADDR_A_MAX, set_value(set, 3), "A_MAX");
    expect_register(ADDR_K_MIN, set_value(set, 4), "K_MIN");
    expect_register(ADDR_K_MAX, set_value(set, 5), "K_MAX");
  endtask

  // every readable register and output flag, with the block idle
  task automatic expect_all_registers(int set);
    if (m_axis_tvalid || s_axil_bvalid || s_axil_rvalid) begin
      fail("an output valid is high with the block idle");
    end
    expect_register(ADDR_STATUS, status_value(1'b0), "STATUS");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL");
    expect_counters();
    expect_settings(set);
    expect_register(12'h00C, 32'd0, "unmapped 0x00C");
    expect_register(12'hFFC, 32'd0, "unmapped 0xFFC");
  endtask

  // settings
  int live_set;
  int shadow_set;

  task automatic write_settings(int set);
    axil_write(ADDR_CFAR_SCALE, set_value(set, 0));
    axil_write(ADDR_CFAR_MIN, set_value(set, 1));
    axil_write(ADDR_A_MIN, set_value(set, 2));
    axil_write(ADDR_A_MAX, set_value(set, 3));
    axil_write(ADDR_K_MIN, set_value(set, 4));
    axil_write(ADDR_K_MAX, set_value(set, 5));
    shadow_set = set;
  endtask

  task automatic commit();
    axil_write(ADDR_CONTROL, 32'd1);
    live_set = shadow_set;
    wait_cycles(20);
  endtask

  // a commit only while no packet waits for a take, so that every take sees one known set
  task automatic apply_settings(int set);
    if (set != live_set) begin
      wait_quiet();
      write_settings(set);
      commit();
    end
  endtask

  // only when every packet sent so far has been taken
  task automatic change_settings(int set);
    if (set != live_set) begin
      write_settings(set);
      commit();
    end
  endtask

  task automatic send_spaced(int index, int first = -1, int second = -1);
    int done;
    done = packets_done;
    send(index, first, second);
    while (packets_done == done) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
  endtask

  task automatic clear();
    axil_write(ADDR_CONTROL, 32'd2);
    wait_cycles(20);
    clear_counts();
  endtask

  function automatic int ceiling_ratio(int span, int count);
    return (span + count - 1) / count;
  endfunction

  // runs
  task automatic run_workload();
    int count;
    int per_tile;
    int worst;
    int first;
    int base;
    count = count_group(WORKLOAD);
    base = record_cycle.size();
    for (int n = 0; n < count; n++) begin
      send(group_case(WORKLOAD, n));
    end
    wait_quiet();

    // result n of the run comes from tile n mod 8
    worst = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      per_tile = 0;
      first = -1;
      for (int n = tile; n < count; n += TILES) begin
        if (first < 0) begin
          first = record_cycle[base + n];
        end
        per_tile++;
      end
      if (per_tile < 9) begin
        fail($sformatf("tile %0d had %0d histograms, fewer than nine", tile, per_tile));
      end
      per_tile = ceiling_ratio(record_cycle[base + tile + TILES * (per_tile - 1)] - first, per_tile - 1);
      if (per_tile > worst) begin
        worst = per_tile;
      end
    end
    $display("FIGURE cycles_per_histogram %0d", worst);
    $display("FIGURE block_cycles_per_histogram %0d", ceiling_ratio(record_cycle[base + count - 1] - record_cycle[base], count - 1));
    expect_counters();
  endtask

  task automatic run_backpressure();
    int count;
    int first;
    int stall;
    logic [31:0] data;
    count = count_group(POOL);

    // long stall until the input stops
    ready_mode = READY_LOW;
    for (int n = 0; n < 2 * count + 8; n++) begin
      send(group_case(POOL, n % count));
    end
    stall = 0;
    while (stall < 1000 && cycle < 12000) begin
      first = packets_done;
      @(posedge core_clk);
      stall = packets_done == first && packets_done >= 4 * TILES ? stall + 1 : 0;
    end
    if (records != 0) begin
      fail("a record was taken while m_axis_tready was low");
    end
    if (stall < 1000 || send_case.size() == 0) begin
      fail($sformatf("the input did not stall with m_axis_tready low, %0d packets taken", packets_done));
    end
    axil_read(ADDR_STATUS, data);
    if (!data[8]) begin
      fail("STATUS busy low while tiles hold results");
    end

    // results back to back once tready returns
    ready_mode = READY_HIGH;
    wait_quiet();

    // random tready and tvalid
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    tvalid_percent = 70;
    for (int n = 0; n < 10; n++) begin
      send(group_case(POOL, (n * 3) % count));
    end
    wait_quiet();
    ready_mode = READY_HIGH;
    tvalid_percent = 100;
    expect_counters();
  endtask

  task automatic run_packets();
    int count;
    count = count_group(PACKETS);

    // flags change from one histogram of a tile to the next, with no gap between packets
    for (int n = 0; n < 24; n++) begin
      send(group_case(PACKETS, n));
    end
    wait_quiet();

    // one at a time to idle tiles
    for (int n = 24; n < count; n++) begin
      send_spaced(group_case(PACKETS, n));
    end
    wait_quiet();
    expect_counters();
    expect_register(ADDR_STATUS, status_value(1'b0), "STATUS");
  endtask

  task automatic run_divergence();
    int count;
    int index;
    count = count_group(DIVERGENCE);
    for (int set = 0; set < 256; set++) begin
      for (int n = 0; n < count; n++) begin
        index = group_case(DIVERGENCE, n);
        if (case_set(index, 0) == set) begin
          change_settings(set);
          send_spaced(index);
        end
      end
    end
    change_settings(DEFAULT_SET);
    wait_quiet();
    expect_counters();
    expect_register(ADDR_STATUS, status_value(1'b0), "STATUS");
  endtask

  task automatic run_settings();
    int index;
    int first;
    int old_set;
    int new_set;
    int points;
    int relative [$];
    int base;
    bit seen_old;
    bit seen_new;

    // a commit between the takes of h and h+8 on every tile, with h's tail running after h+8's take
    index = group_case(SETTINGS, 0);
    change_settings(case_set(index, 0));
    base = seen_set.size();
    for (int n = 0; n < 8; n++) begin
      send(group_case(SETTINGS, n));
    end
    while (packets_done < 8) begin
      @(posedge core_clk);
    end
    wait_cycles(TAKE_CYCLES);
    write_settings(case_set(index, 1));
    commit();
    for (int n = 8; n < 16; n++) begin
      send(group_case(SETTINGS, n));
    end
    wait_quiet();
    for (int n = 0; n < 16; n++) begin
      if (seen_set[base + n] != (n < 8 ? case_set(index, 0) : case_set(index, 1))) begin
        fail($sformatf("histogram %0d around a commit between takes shows the wrong settings", n));
      end
    end

    // takes between setting writes
    change_settings(case_set(index, 0));
    axil_write(ADDR_A_MIN, set_value(case_set(index, 1), 2));
    send_spaced(group_case(SETTINGS, 2));
    axil_write(ADDR_CFAR_SCALE, set_value(case_set(index, 1), 0));
    axil_write(ADDR_CFAR_MIN, set_value(case_set(index, 1), 1));
    axil_write(ADDR_A_MAX, set_value(case_set(index, 1), 3));
    axil_write(ADDR_K_MIN, set_value(case_set(index, 1), 4));
    axil_write(ADDR_K_MAX, set_value(case_set(index, 1), 5));
    shadow_set = case_set(index, 1);
    send_spaced(group_case(SETTINGS, 4));
    commit();
    send_spaced(group_case(SETTINGS, 5));

    // commit swept across a tlast
    points = 24;
    base = seen_set.size() + expect_case.size();
    for (int point = 0; point < points; point++) begin
      index = group_case(SETTINGS, 16 + point % 16);
      old_set = case_set(index, 0);
      new_set = case_set(index, 1);
      change_settings(old_set);
      write_settings(new_set);
      hold_last = 1'b1;
      first = packets_done;
      send(index, old_set, new_set);
      while (packet_case != index || packet_beat != BEATS - 1) begin
        @(posedge core_clk);
      end
      wait_cycles(4);
      begin
        axil_request_t made;
        logic [31:0] unused;
        bit dropped;
        made = request(AXIL_WRITE, ADDR_CONTROL, 32'd1);
        made.start_cycle = cycle + 4;
        release_last_cycle = made.start_cycle + point - 12;
        hold_last = 1'b0;
        axil_issue(made, unused, dropped);
      end
      live_set = new_set;
      while (packets_done == first) begin
        @(posedge core_clk);
      end
      release_last_cycle = 0;
      relative.push_back(tlast_cycle - w_fire_cycle);
      wait_cycles(TAKE_CYCLES);
    end
    wait_quiet();

    // later tlast against the commit must never go from new settings back to old
    seen_old = 1'b0;
    seen_new = 1'b0;
    first = relative[points - 1];
    for (int point = points - 1; point >= 0; point--) begin
      new_set = case_set(group_case(SETTINGS, 16 + point % 16), 1);
      if (seen_set[base + point] == new_set) begin
        seen_new = 1'b1;
        first = relative[point];
        if (seen_old) begin
          fail($sformatf("tlast %0d cycles from the commit took new settings, a later one took old", relative[point]));
        end
      end else if (seen_set[base + point] >= 0) begin
        seen_old = 1'b1;
      end
    end
    if (!seen_old || !seen_new) begin
      fail($sformatf("the commit sweep from %0d to %0d cycles did not cross the take", relative[0], relative[points - 1]));
    end
    $display("commit sweep: new settings for a tlast %0d or more cycles after the W handshake of the commit", first);
    change_settings(DEFAULT_SET);
    expect_settings(DEFAULT_SET);
  endtask

  task automatic run_status();
    int pool;
    int index;
    int picks [$];
    logic [31:0] data;
    logic [31:0] previous;
    int short_kept [$];
    int hist_kept [$];
    int status_kept [$];
    bit dropped;
    int first;
    axil_request_t made;

    // flags and aborts on both core phases
    pool = count_group(POOL);
    for (int n = 0; n < count_group(PACKETS); n++) begin
      index = group_case(PACKETS, n);
      if (case_flags(index) != 2'd0 && picks.size() < 5) begin
        picks.push_back(index);
      end
    end
    for (int n = 0; n < count_group(DIVERGENCE); n++) begin
      index = group_case(DIVERGENCE, n);
      if (case_set(index, 0) == DEFAULT_SET && expected_beat(index, 0, 0)[11:10] != 2'd0 && picks.size() < 10) begin
        picks.push_back(index);
      end
    end
    for (int n = 0; picks.size() < 16; n++) begin
      picks.push_back(group_case(POOL, n % pool));
    end
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 8; n++) begin
        last_parity = n % 2;
        beat3_parity = (n / 2) % 2;
        send(picks[8 * round + n]);
        while (send_case.size() > 0 || packet_case >= 0) begin
          @(posedge core_clk);
        end
      end
      wait_quiet();
      expect_counters();
      expect_register(ADDR_STATUS, status_value(1'b0), "STATUS");
    end
    last_parity = -1;
    beat3_parity = -1;

    clear();
    expect_counters();
    expect_register(ADDR_STATUS, status_value(1'b0), "STATUS");

    // clear swept across a new event
    index = -1;
    for (int n = 0; n < count_group(PACKETS); n++) begin
      if (case_beats(group_case(PACKETS, n)) == 1) begin
        index = group_case(PACKETS, n);
      end
    end
    for (int point = 0; point < 14; point++) begin
      hold_last = 1'b1;
      first = packets_done;
      send(index);
      wait_cycles(4);
      made = request(AXIL_WRITE, ADDR_CONTROL, 32'd2);
      made.start_cycle = cycle + 4;
      release_last_cycle = made.start_cycle + point - 4;
      hold_last = 1'b0;
      axil_issue(made, data, dropped);
      while (packets_done == first) begin
        @(posedge core_clk);
      end
      release_last_cycle = 0;
      wait_cycles(20);
      axil_read(ADDR_SHORT_COUNT, data);
      short_kept.push_back(int'(data));
      axil_read(ADDR_HIST_COUNT, data);
      hist_kept.push_back(int'(data));
      axil_read(ADDR_STATUS, data);
      status_kept.push_back(int'(data[0]));
      if (short_kept[point] > 1 || hist_kept[point] > 1) begin
        fail($sformatf("a counter reads more than one event after a clear, tlast %0d cycles from it", tlast_cycle - w_fire_cycle));
      end
      axil_write(ADDR_CONTROL, 32'd2);
      wait_cycles(60);
    end
    for (int n = 1; n < 14; n++) begin
      if (short_kept[n] < short_kept[n - 1] || hist_kept[n] < hist_kept[n - 1] || status_kept[n] < status_kept[n - 1]) begin
        fail($sformatf("clear sweep point %0d: an event later against the clear was cleared, an earlier one kept", n));
      end
    end
    if (short_kept[0] != 0 || short_kept[13] != 1 || status_kept[0] != 0 || status_kept[13] != 1) begin
      fail("the clear sweep did not cross the event");
    end
    for (int n = 13; n >= 0 && short_kept[n] == 1; n--) begin
      first = n;
    end
    $display("clear sweep: an event kept from sweep point %0d on, of 14", first);
    wait_quiet();
    clear();

    // read and write of one register on one edge
    made = request(AXIL_BOTH, ADDR_CFAR_SCALE, 32'h0000_005A);
    axil_issue(made, data, dropped);
    if (data !== set_value(live_set, 0)) begin
      fail($sformatf("read together with a write returned %08x, expected the old %08x", data, set_value(live_set, 0)));
    end
    expect_register(ADDR_CFAR_SCALE, 32'h0000_005A, "CFAR_SCALE after the write");
    made = request(AXIL_BOTH, ADDR_HIST_COUNT, 32'hFFFF_FFFF);
    axil_issue(made, data, dropped);
    if (data !== count_hist) begin
      fail("a counter read together with a write to it did not return the count");
    end
    axil_write(ADDR_CFAR_SCALE, set_value(live_set, 0));

    // counter read timing
    hold_beat3 = 1'b1;
    send_spacing = 130;
    for (int point = 0; point < 12; point++) begin
      send(group_case(POOL, point % pool));
    end
    for (int point = 0; point < 12; point++) begin
      while (record_beat != 3 || !m_axis_tvalid) begin
        @(posedge core_clk);
      end
      wait_cycles(4);
      axil_read(ADDR_RESULT_COUNT, previous);
      made = request(AXIL_READ, ADDR_RESULT_COUNT);
      made.start_cycle = cycle + 4;
      release_beat3_cycle = made.start_cycle + point - 9;
      first = records;
      beat3_releases = 1;
      axil_issue(made, data, dropped);
      while (records == first) begin
        @(posedge core_clk);
      end
      release_beat3_cycle = 0;
      if (data != previous && data != previous + 1) begin
        fail($sformatf("RESULT_COUNT read %0d around one event from %0d", data, previous));
      end else if (record_cycle[records - 1] >= ar_fire_cycle && data != previous) begin
        fail("RESULT_COUNT read counted a result taken after the edge that took ARADDR");
      end else if (record_cycle[records - 1] <= ar_fire_cycle - 8 && data != previous + 1) begin
        fail("RESULT_COUNT read missed a result taken eight cycles before ARADDR");
      end
    end
    hold_beat3 = 1'b0;
    send_spacing = 0;
    wait_quiet();
    expect_counters();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit dropped;
    axil_request_t made;

    expect_all_registers(DEFAULT_SET);

    // read-write registers keep only their own bits
    axil_write(ADDR_CFAR_SCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_CFAR_SCALE, 32'h0000_00FF, "CFAR_SCALE");
    axil_write(ADDR_CFAR_MIN, 32'hFFFF_FFFF);
    expect_register(ADDR_CFAR_MIN, 32'h0000_FFFF, "CFAR_MIN");
    axil_write(ADDR_A_MIN, 32'hFFFF_FFFF);
    expect_register(ADDR_A_MIN, 32'h000F_FFFF, "A_MIN");
    axil_write(ADDR_A_MAX, 32'h0000_0000);
    expect_register(ADDR_A_MAX, 32'h0000_0000, "A_MAX");
    axil_write(ADDR_K_MIN, 32'hFFFF_FFFF);
    expect_register(ADDR_K_MIN, 32'h0000_FFFF, "K_MIN");
    axil_write(ADDR_K_MAX, 32'h1234_5678);
    expect_register(ADDR_K_MAX, 32'h0000_5678, "K_MAX");

    // byte strobes
    axil_write(ADDR_A_MAX, 32'h00AB_CDEF, 4'b0010);
    expect_register(ADDR_A_MAX, 32'h0000_CD00, "A_MAX after a write of byte 1");
    axil_write(ADDR_A_MAX, 32'h00AB_CDEF, 4'b0101);
    expect_register(ADDR_A_MAX, 32'h000B_CDEF, "A_MAX after a write of bytes 0 and 2");
    axil_write(ADDR_K_MIN, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_K_MIN, 32'h0000_FFFF, "K_MIN after a write with no strobe");

    // read-only and unmapped addresses ignore writes
    axil_write(ADDR_ID, 32'h0);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axil_write(ADDR_HIST_COUNT, 32'h1234);
    axil_write(ADDR_LONG_COUNT, 32'h1234);
    axil_write(12'h02C, 32'hFFFF_FFFF);
    axil_write(12'h800, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a write");
    expect_register(ADDR_HIST_COUNT, 32'd0, "HIST_COUNT after a write");
    expect_register(ADDR_LONG_COUNT, 32'd0, "LONG_COUNT after a write");
    expect_register(12'h02C, 32'd0, "unmapped 0x02C after a write");
    expect_register(12'h800, 32'd0, "unmapped 0x800 after a write");
    expect_register(ADDR_K_MAX, 32'h0000_5678, "K_MAX after writes elsewhere");

    // address bits 1 and 0 are ignored
    axil_write(ADDR_CFAR_MIN + 12'd2, 32'h0000_0777);
    expect_register(ADDR_CFAR_MIN + 12'd3, 32'h0000_0777, "CFAR_MIN written and read at unaligned addresses");
    expect_register(ADDR_ID + 12'd1, ID_VALUE, "ID at an unaligned address");

    // address and data on separate edges, and a master slow to take responses
    made = request(AXIL_WRITE, ADDR_CFAR_MIN, 32'h0000_0123);
    made.w_delay = 3;
    axil_issue(made, data, dropped);
    made = request(AXIL_WRITE, ADDR_K_MIN, 32'h0000_0456);
    made.aw_delay = 4;
    made.ready_delay = 3;
    axil_issue(made, data, dropped);
    made = request(AXIL_READ, ADDR_CFAR_MIN);
    made.ready_delay = 5;
    axil_issue(made, data, dropped);
    if (data !== 32'h0000_0123) begin
      fail($sformatf("CFAR_MIN reads %08x after a write with late data", data));
    end
    expect_register(ADDR_K_MIN, 32'h0000_0456, "K_MIN after a write with a late address");

    // shadow values have no effect until a commit
    write_settings(ALTERNATE_SET);
    send(group_case(POOL, 0));
    wait_quiet();
    commit();
    send(group_case(POOL, 1));
    wait_quiet();
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after a commit");
    write_settings(DEFAULT_SET);
    commit();
    send(group_case(POOL, 2));
    wait_quiet();
    expect_all_registers(DEFAULT_SET);
  endtask

  // traffic that keeps every part of the block busy, with random gaps on both streams
  task automatic start_traffic(int count);
    int pool;
    pool = count_group(POOL);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    tvalid_percent = 90;
    for (int n = 0; n < count; n++) begin
      send(group_case(POOL, $urandom % pool));
    end
  endtask

  task automatic stop_traffic();
    send_case.delete();
    send_first.delete();
    send_second.delete();
    ready_mode = READY_HIGH;
    tvalid_percent = 100;
  endtask

  // a packet and a register read wait through the reset, so both are offered in the first cycle after it
  task automatic reset_in_traffic(bit core, bit cfg);
    start_traffic(24);
    wait_cycles(300 + $urandom % 1500);
    while (cfg && cfg_clk) begin
      @(posedge core_clk);
    end
    core_reset_request = core ? CORE_RESET_CYCLES : 0;
    cfg_reset_request = cfg ? CFG_RESET_CYCLES : 0;
    stop_traffic();
    while (core_reset_left == 0 && cfg_reset_left == 0) begin
      @(posedge core_clk);
    end
    if (cfg) begin
      live_set = DEFAULT_SET;
      shadow_set = DEFAULT_SET;
    end
    send(group_case(POOL, $urandom % count_group(POOL)));
    begin
      axil_request_t made;
      made = request(AXIL_READ, ADDR_STATUS);
      made.start_cycle = core_reset_end;
      axil_queue.push_back(made);
      axil_issued++;
    end
    wait_resets();
    while (axil_completed < axil_issued) begin
      @(posedge core_clk);
    end
    if (axil_read_data !== 32'd0) begin
      fail($sformatf("STATUS read in the first cycle after the reset gives %08x", axil_read_data));
    end
    after_reset(live_set, !core);
  endtask

  // reset values, read while the first packet after the reset arrives
  task automatic after_reset(int set, bit counters_kept);
    expect_register(ADDR_STATUS, counters_kept ? status_value(1'b0) : 32'd0, "STATUS after reset");
    if (!counters_kept) begin
      expect_register(ADDR_HIST_COUNT, 32'd0, "HIST_COUNT after reset");
      expect_register(ADDR_RESULT_COUNT, 32'd0, "RESULT_COUNT after reset");
      expect_register(ADDR_ABORT_COUNT, 32'd0, "ABORT_COUNT after reset");
      expect_register(ADDR_SHORT_COUNT, 32'd0, "SHORT_COUNT after reset");
      expect_register(ADDR_LONG_COUNT, 32'd0, "LONG_COUNT after reset");
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after reset");
    expect_settings(set);
    wait_quiet();
    expect_counters();
  endtask

  // a commit or clear with a reset some cycles after its W handshake
  task automatic command_with_reset(logic [31:0] command, int delay, bit core, bit cfg);
    int previous;
    previous = w_fire_cycle;
    axil_queue.push_back(request(AXIL_WRITE, ADDR_CONTROL, command));
    axil_issued++;
    while (w_fire_cycle == previous) begin
      @(posedge core_clk);
    end
    wait_cycles(delay);
    core_reset_request = core ? CORE_RESET_CYCLES : 0;
    cfg_reset_request = cfg ? CFG_RESET_CYCLES : 0;
    wait_resets();
    while (axil_completed < axil_issued) begin
      @(posedge core_clk);
    end
  endtask

  task automatic run_core_reset();
    change_settings(ALTERNATE_SET);

    // core reset alone
    for (int point = 0; point < 2; point++) begin
      reset_in_traffic(1'b1, 1'b0);
    end

    // core reset in each cycle of a commit
    for (int delay = 0; delay < 5; delay++) begin
      write_settings(live_set == ALTERNATE_SET ? DEFAULT_SET : ALTERNATE_SET);
      command_with_reset(32'd1, delay, 1'b1, 1'b0);
      live_set = shadow_set;
      send(group_case(POOL, delay));
      wait_quiet();
    end

    // core reset in each cycle of a clear
    for (int delay = 0; delay < 4; delay++) begin
      send(group_case(POOL, delay));
      while (packets_done == 0 || packet_case >= 0) begin
        @(posedge core_clk);
      end
      command_with_reset(32'd2, delay, 1'b1, 1'b0);
      expect_counters();
      expect_register(ADDR_STATUS, 32'd0, "STATUS after a clear and a core reset");
    end
    send(group_case(POOL, 0));
    wait_quiet();
    expect_counters();
    change_settings(DEFAULT_SET);
  endtask

  task automatic run_cfg_reset();
    int pool;
    logic [31:0] data;
    bit cleared;
    pool = count_group(POOL);

    // cfg reset alone in traffic to idle tiles
    for (int point = 0; point < 2; point++) begin
      change_settings(ALTERNATE_SET);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      send_spacing = 100;
      switch_cycle = cycle + 700 + $urandom % 1200;
      for (int n = 0; n < 12; n++) begin
        send(group_case(POOL, (n + 3 * point) % pool), ALTERNATE_SET, DEFAULT_SET);
      end
      while (cycle < switch_cycle - 1) begin
        @(posedge core_clk);
      end
      cfg_reset_request = CFG_RESET_CYCLES;
      while (cfg_reset_left == 0) begin
        @(posedge core_clk);
      end
      axil_queue.push_back(request(AXIL_READ, ADDR_ID));
      axil_issued++;
      wait_resets();
      while (axil_completed < axil_issued) begin
        @(posedge core_clk);
      end
      if (axil_read_data !== ID_VALUE) begin
        fail("ID read in the first cycle after the cfg reset gives the wrong value");
      end
      live_set = DEFAULT_SET;
      shadow_set = DEFAULT_SET;
      expect_settings(DEFAULT_SET);
      ready_mode = READY_HIGH;
      wait_quiet();
      send_spacing = 0;
      switch_cycle = -1;
      expect_all_registers(DEFAULT_SET);
    end

    // cfg reset in each cycle of a commit
    for (int delay = 0; delay < 8; delay++) begin
      write_settings(ALTERNATE_SET);
      command_with_reset(32'd1, delay, 1'b0, 1'b1);
      live_set = DEFAULT_SET;
      shadow_set = DEFAULT_SET;
      send_spaced(group_case(POOL, delay));
    end
    expect_settings(DEFAULT_SET);

    // cfg reset in each cycle of a clear
    for (int delay = 0; delay < 6; delay++) begin
      command_with_reset(32'd2, delay, 1'b0, 1'b1);
      axil_read(ADDR_HIST_COUNT, data);
      cleared = data == 0;
      if (!cleared && data != count_hist) begin
        fail($sformatf("HIST_COUNT %0d after a clear cut by a cfg reset", data));
      end
      if (cleared) begin
        clear_counts();
      end
      expect_counters();
      axil_read(ADDR_STATUS, data);
      if (data[2:0] !== status_value(1'b0) [2:0]) begin
        fail($sformatf("STATUS %08x after a clear cut by a cfg reset", data));
      end
      send_spaced(group_case(POOL, delay));
    end
    wait_quiet();
    expect_all_registers(DEFAULT_SET);
  endtask

  task automatic run_both_resets();
    // both resets in traffic
    for (int point = 0; point < 2; point++) begin
      change_settings(ALTERNATE_SET);
      reset_in_traffic(1'b1, 1'b1);
    end

    // both in each cycle of a commit and of a clear
    for (int delay = 0; delay < 6; delay++) begin
      write_settings(ALTERNATE_SET);
      command_with_reset(delay % 2 ? 32'd2 : 32'd1, delay, 1'b1, 1'b1);
      live_set = DEFAULT_SET;
      shadow_set = DEFAULT_SET;
      if (delay % 2 == 0) begin
        send(group_case(POOL, delay));
        wait_quiet();
      end
    end
    expect_all_registers(DEFAULT_SET);
  endtask

  task automatic run_result_reset();
    int beats [7];
    int waiting [7];
    beats = '{0, 1, 2, 3, 4, 0, 3};
    waiting = '{0, 0, 0, 0, 0, 1, 1};

    // core reset on each beat of a record
    for (int point = 0; point < 7; point++) begin
      send(group_case(POOL, point));
      send(group_case(POOL, point + 7));
      if (waiting[point]) begin
        hold_beat3 = beats[point] == 3;
        ready_mode = beats[point] == 3 ? READY_HIGH : READY_LOW;
        while (!m_axis_tvalid || (beats[point] == 3 && record_beat != 3)) begin
          @(posedge core_clk);
        end
        wait_cycles(3);
        core_reset_request = CORE_RESET_CYCLES;
      end else begin
        reset_on_beat = beats[point];
        while (reset_on_beat >= 0) begin
          @(posedge core_clk);
        end
      end
      while (core_reset_left == 0) begin
        @(posedge core_clk);
      end
      stop_traffic();
      hold_beat3 = 1'b0;
      wait_resets();
    end
    send(group_case(POOL, 1));
    after_reset(live_set, 1'b0);
  endtask

  initial begin
    int loaded;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    cycle = 0;
    errors = 0;
    records = 0;
    packets_done = 0;
    tlast_cycle = 0;
    send_spacing = 0;
    first_beat_due = 0;
    switch_cycle = -1;
    tvalid_percent = 100;
    hold_last = 1'b0;
    release_last_cycle = 0;
    last_parity = -1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    hold_beat3 = 1'b0;
    release_beat3_cycle = 0;
    beat3_releases = 0;
    beat3_parity = -1;
    reset_on_beat = -1;
    axil_busy = 1'b0;
    axil_issued = 0;
    axil_completed = 0;
    axil_dropped = 1'b0;
    axil_read_data = '0;
    w_fire_cycle = 0;
    ar_fire_cycle = 0;
    axil_edges_left = 0;
    core_reset_request = 0;
    cfg_reset_request = 0;
    core_reset_left = 0;
    cfg_reset_left = 0;
    core_reset_start = -1;
    cfg_reset_start = -1;
    core_reset_end = 0;
    cfg_reset_end = 0;
    live_set = DEFAULT_SET;
    shadow_set = DEFAULT_SET;
    clear_counts();
    stream_reset();
    receiver_reset();
    axil_reset();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    watchdog_cycles = 150000;

    for (int n = 0; n < SCENE_LINES; n++) begin
      scene_beats[n] = '0;
    end
    for (int n = 0; n < CASE_LINES; n++) begin
      case_lines[n] = '0;
    end
    for (int n = 0; n < SET_LINES; n++) begin
      set_words[n] = '0;
    end
    $readmemh("tests/cases/top/scenes.hex", scene_beats);
    $readmemh("tests/cases/top/cases.hex", case_lines);
    $readmemh("tests/cases/top/expect.hex", expect_beats);
    $readmemh("tests/cases/top/settings.hex", set_words);
    case_count = 0;
    while (case_count < CASE_LINES && case_group(case_count) != 0) begin
      case_count++;
    end
    loaded = count_group(WORKLOAD) * count_group(DIVERGENCE) * count_group(SETTINGS) * count_group(PACKETS) * count_group(POOL);
    if (loaded == 0 || set_value(DEFAULT_SET, 3) == 0) begin
      $display("BENCH FAIL %s: case files missing or empty under tests/cases/top", test);
      $finish;
    end

    // both resets from time zero
    cfg_reset_request = CFG_RESET_CYCLES;
    core_reset_request = CORE_RESET_CYCLES;
    wait_resets();
    wait_cycles(4);

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "packets": run_packets();
      "divergence": run_divergence();
      "settings": run_settings();
      "status": run_status();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "result_reset": run_result_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet();

    if (records == 0) begin
      fail("no result record seen");
    end
    $display("%s: %0d records, %0d packets, %0d core cycles", test, records, packets_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
