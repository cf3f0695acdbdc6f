module vbs_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BINS = 1024;
  localparam int NEAR_BINS = 128;
  localparam int BEATS = 128;
  localparam int ITERATIONS = 4;

  // fd_data is sized for three lanes, and the lanes in use come from the case files
  localparam int LANES_MAX = 3;

  // case groups of model/gen_bench_cases.py
  localparam int WORKLOAD = 1;
  localparam int DIVERGENCE = 2;
  localparam int SETTINGS = 3;
  localparam int PACKETS = 4;
  localparam int EDGES = 5;
  localparam int POOL = 6;

  localparam int SCENE_LINES = 256 * BEATS;
  localparam int CASE_LINES = 256;
  localparam int SET_LINES = 256 * 8;
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  logic                  core_clk;
  logic                  core_rst_n;
  logic                  fd_ready;
  logic [7:0]            fd_channel;
  logic [1:0]            fd_flags;
  logic                  fd_valid;
  logic [16*LANES_MAX-1:0] fd_data;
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

  // case files
  logic [127:0] scene_beats [SCENE_LINES];
  logic [63:0]  case_lines [CASE_LINES];
  logic [63:0]  expect_beats [CASE_LINES * 8];
  logic [31:0]  set_words [SET_LINES];
  int           case_count;
  logic [31:0]  lanes_word [1];
  int           lanes;

  function automatic int case_group(int index);
    return int'(case_lines[index][63:56]);
  endfunction

  function automatic int case_set(int index, int variant);
    return variant == 0 ? int'(case_lines[index][55:48]) : int'(case_lines[index][47:40]);
  endfunction

  function automatic logic [1:0] case_flags(int index);
    return case_lines[index][37:36];
  endfunction

  function automatic logic [7:0] case_channel(int index);
    return case_lines[index][15:8];
  endfunction

  function automatic logic [15:0] scene_bin(int index, int position);
    int scene;
    if (position >= BINS) begin
      return '0;
    end
    scene = int'(case_lines[index][7:0]);
    return scene_beats[scene * BEATS + position / 8][16 * (position % 8) +: 16];
  endfunction

  function automatic logic [63:0] expected_beat(int index, int variant, int beat);
    return expect_beats[index * 8 + variant * 4 + beat];
  endfunction

  function automatic int expected_near_passes(int index, int variant);
    logic [63:0] beat0;
    beat0 = expected_beat(index, variant, 0);
    return beat0[11:10] == 2'd0 ? ITERATIONS : int'(beat0[14:12]);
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

  // clock
  real period_ns;
  int  period_ps;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // feeder model
  localparam int FREE = 0;
  localparam int FULL = 1;
  localparam int READING = 2;

  int  buffer_state [2];
  int  buffer_case [2];
  int  next_buffer;
  int  reading_buffer;
  int  ready_since;
  int  feed_latency;
  int  stream_start;
  int  stream_left;
  int  stream_pair;
  int  last_bin_cycle;
  int  passes_all;
  int  passes_near;
  int  refill_delay;
  int  refill_wait [2];
  int  offer_queue [$];
  int  takes;

  // take log, one entry per histogram
  int  take_case [$];
  int  take_cycle [$];
  int  take_near_passes [$];
  int  take_released [$];

  // settings drive history
  int  settings_now;
  int  change_cycle [$];
  int  change_set [$];

  task automatic drive_settings(int set);
    ctl_cfar_scale = set_words[set * 8][7:0];
    ctl_cfar_min = set_words[set * 8 + 1][15:0];
    ctl_a_min = set_words[set * 8 + 2][19:0];
    ctl_a_max = set_words[set * 8 + 3][19:0];
    ctl_k_min = set_words[set * 8 + 4][15:0];
    ctl_k_max = set_words[set * 8 + 5][15:0];
    if (set != settings_now) begin
      change_cycle.push_back(cycle);
      change_set.push_back(set);
    end
    settings_now = set;
  endtask

  function automatic int set_at(int when);
    int set;
    set = change_set[0];
    for (int n = 0; n < change_cycle.size(); n++) begin
      if (change_cycle[n] <= when) begin
        set = change_set[n];
      end
    end
    return set;
  endfunction

  function automatic bit set_steady(int from, int to);
    for (int n = 0; n < change_cycle.size(); n++) begin
      if (change_cycle[n] > from && change_cycle[n] <= to) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a feeder that keeps its offer through the reset holds its full buffers
  task automatic feeder_reset(bit keep_offer);
    for (int b = 0; b < 2; b++) begin
      if (!keep_offer || buffer_state[b] != FULL) begin
        buffer_state[b] = FREE;
        buffer_case[b] = -1;
      end
    end
    if (!keep_offer) begin
      next_buffer = 0;
      ready_since = -1;
      fd_ready = 1'b0;
    end
    reading_buffer = -1;
    stream_left = 0;
    stream_start = -1;
    last_bin_cycle = -100;
    refill_wait[0] = 0;
    refill_wait[1] = 0;
    fd_valid = 1'b0;
  endtask

  task automatic feeder_offer();
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] == FREE && offer_queue.size() > 0 && (b == next_buffer || buffer_state[next_buffer] != FREE)) begin
        if (refill_wait[b] > 0) begin
          refill_wait[b]--;
        end else begin
          buffer_case[b] = offer_queue.pop_front();
          buffer_state[b] = FULL;
        end
      end
    end
    if (buffer_state[next_buffer] == FULL) begin
      if (!fd_ready) begin
        ready_since = cycle;
      end
      fd_ready = 1'b1;
      fd_channel = case_channel(buffer_case[next_buffer]);
      fd_flags = case_flags(buffer_case[next_buffer]);
    end else begin
      fd_ready = 1'b0;
      fd_channel = 8'($urandom);
      fd_flags = 2'($urandom);
    end
  endtask

  task automatic feeder_step();
    feeder_offer();

    // bin stream
    if (stream_left > 0 && cycle >= stream_start) begin
      fd_valid = 1'b1;
      fd_data = '0;
      for (int j = 0; j < lanes; j++) begin
        fd_data[16 * j +: 16] = scene_bin(buffer_case[reading_buffer], lanes * stream_pair + j);
      end
      stream_pair++;
      stream_left--;
      if (stream_left == 0) begin
        last_bin_cycle = cycle;
      end
    end else begin
      fd_valid = 1'b0;
      fd_data = {$urandom, $urandom};
    end

    // tile requests seen this cycle
    if (fd_take) begin
      if (buffer_state[next_buffer] != FULL || !fd_ready || cycle - ready_since < 2) begin
        fail("fd_take without a FULL buffer offered");
      end else if (reading_buffer >= 0) begin
        fail("fd_take before the previous buffer was released");
      end else begin
        buffer_state[next_buffer] = READING;
        reading_buffer = next_buffer;
        next_buffer = 1 - next_buffer;
        passes_all = 0;
        passes_near = 0;
        takes++;
        take_case.push_back(buffer_case[reading_buffer]);
        take_cycle.push_back(cycle);
        take_near_passes.push_back(-1);
        take_released.push_back(0);
      end
    end
    if (fd_req) begin
      if (reading_buffer < 0) begin
        fail("fd_req without a buffer taken");
      end else if (stream_left > 0 || cycle - last_bin_cycle < 2) begin
        fail("fd_req before the last bin of the previous pass arrived");
      end else if (passes_all == 0 && fd_near) begin
        fail("first pass asked for the near window");
      end else if (passes_all == 2) begin
        fail("a pass asked for after pass 2");
      end else if (passes_all == 1 && fd_near && passes_near == ITERATIONS) begin
        fail("more than four near passes");
      end else begin
        if (fd_near) begin
          passes_near++;
        end else begin
          passes_all++;
        end
        stream_pair = 0;
        stream_left = fd_near ? (NEAR_BINS + lanes - 1) / lanes : (BINS + lanes - 1) / lanes;
        stream_start = cycle + feed_latency - 1;
      end
    end
    if (fd_release) begin
      if (reading_buffer < 0) begin
        fail("fd_release without a buffer taken");
      end else if (passes_all != 2 || stream_left > 0 || cycle - last_bin_cycle < 2) begin
        fail("fd_release before the last bin of pass 2 arrived");
      end else begin
        take_near_passes[take_near_passes.size() - 1] = passes_near;
        take_released[take_released.size() - 1] = 1;
        buffer_state[reading_buffer] = FREE;
        buffer_case[reading_buffer] = -1;
        refill_wait[reading_buffer] = refill_delay;
        reading_buffer = -1;
      end
    end
  endtask

  // result collector model
  localparam int GRANT_FAST = 0;
  localparam int GRANT_SLOW = 1;
  localparam int GRANT_HOLD = 2;
  localparam int GRANT_NONE = 3;

  int           grant_mode;
  int           grant_low_left;
  int           grant_hold_left;
  int           grant_delay_left;
  int           grant_high_since;
  int           grant_low_cycle;
  int           last_seen_cycle;
  int           beat_count;
  logic [63:0]  beats [4];
  int           results;
  int           first_result_cycle;
  int           last_result_cycle;
  int           variant_seen [$];

  task automatic collector_reset();
    res_ready = 1'b0;
    grant_low_left = 0;
    grant_hold_left = 0;
    grant_delay_left = 0;
    grant_high_since = -1;
    grant_low_cycle = cycle;
    last_seen_cycle = -100;
    beat_count = 0;
  endtask

  task automatic check_result();
    int index;
    int variant;
    int first;
    int other;
    int passes;
    bit match [2];

    if (take_case.size() == 0) begin
      fail("result without a histogram taken");
      return;
    end
    index = take_case.pop_front();
    first = take_cycle.pop_front();
    passes = take_near_passes.pop_front();
    if (take_released.pop_front() == 0) begin
      fail($sformatf("result of case %0d before its buffer was released", index));
    end
    for (int v = 0; v < 2; v++) begin
      match[v] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (beats[b] !== expected_beat(index, v, b)) begin
          match[v] = 1'b0;
        end
      end
    end

    // a change from three cycles before the take to one after it may give either record
    variant = -1;
    if (set_steady(first - 4, first + 1)) begin
      other = set_at(first);
      if (other == case_set(index, 0)) begin
        variant = 0;
      end else if (other == case_set(index, 1)) begin
        variant = 1;
      end else begin
        fail($sformatf("case %0d taken under settings set %0d, which it has no record for", index, other));
      end
    end
    if (variant >= 0 && !match[variant]) begin
      fail($sformatf("case %0d record differs from the model under settings set %0d", index, case_set(index, variant)));
      for (int b = 0; b < 4; b++) begin
        $display("  beat %0d seen %016x expected %016x", b, beats[b], expected_beat(index, variant, b));
      end
    end else if (variant < 0 && !match[0] && !match[1]) begin
      fail($sformatf("case %0d taken during a settings change gives neither record, a mixture", index));
      for (int b = 0; b < 4; b++) begin
        $display("  beat %0d seen %016x a %016x b %016x", b, beats[b], expected_beat(index, 0, b), expected_beat(index, 1, b));
      end
    end
    other = match[0] ? 0 : (match[1] ? 1 : -1);
    if (other >= 0 && passes != expected_near_passes(index, other)) begin
      fail($sformatf("case %0d asked for %0d near passes, its fit needs %0d", index, passes, expected_near_passes(index, other)));
    end
    variant_seen.push_back(other);
  endtask

  task automatic collector_step();
    bit start;

    // beats seen this cycle
    if (res_valid) begin
      start = beat_count == 0;
      if (start) begin
        if (grant_high_since < 0 || cycle - grant_high_since < 2) begin
          fail("result started without a grant");
        end else if (grant_low_cycle < last_seen_cycle) begin
          fail("result started on a grant not seen low since the previous res_last");
        end
      end else if (!res_ready) begin
        fail("result beat after the grant was withdrawn");
      end
      beats[beat_count] = res_data;
      beat_count++;
      if (res_last != (beat_count == 4)) begin
        fail($sformatf("res_last %0d on beat %0d", res_last, beat_count - 1));
        beat_count = 0;
      end else if (beat_count == 4) begin
        beat_count = 0;
        results++;
        if (results == 1) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        last_seen_cycle = cycle;
        check_result();
        if (grant_mode == GRANT_HOLD) begin
          grant_hold_left = 300;
        end else begin
          grant_low_left = grant_mode == GRANT_SLOW ? 1 + $urandom % 40 : 1;
          grant_delay_left = grant_mode == GRANT_SLOW ? $urandom % 200 : 0;
        end
      end
    end else if (beat_count != 0) begin
      fail($sformatf("res_valid fell after %0d beats", beat_count));
      beat_count = 0;
    end

    // grant for the next cycle
    if (beat_count != 0 || (res_valid && !res_last)) begin
      res_ready = 1'b1;
    end else if (grant_hold_left > 0) begin
      grant_hold_left--;
      res_ready = 1'b1;
      if (grant_hold_left == 0) begin
        grant_low_left = 1;
      end
    end else if (grant_low_left > 0 || grant_mode == GRANT_NONE) begin
      grant_low_left = grant_low_left > 0 ? grant_low_left - 1 : 0;
      res_ready = 1'b0;
    end else if (grant_delay_left > 0) begin
      grant_delay_left--;
      res_ready = 1'b0;
    end else begin
      res_ready = 1'b1;
    end
    if (res_ready && grant_high_since < 0) begin
      grant_high_since = cycle;
    end else if (!res_ready) begin
      grant_high_since = -1;
      grant_low_cycle = cycle;
    end
  endtask

  // reset and busy checks
  int reset_left;
  int reset_start;
  int reset_end;
  int busy_low_cycles;

  task automatic output_checks();
    if (reset_start >= 0 && cycle >= reset_start + 4 && cycle <= reset_end + 1) begin
      if (fd_take || fd_req || fd_release || res_valid || ctl_busy) begin
        fail("an output is high while the tile is in reset");
      end
    end
    if (stream_left > 0 && cycle > stream_start + 4 && !ctl_busy) begin
      fail("ctl_busy low while a pass is streaming");
    end
    if (reading_buffer < 0 && take_case.size() == 0 && beat_count == 0 && core_rst_n) begin
      busy_low_cycles++;
    end else begin
      busy_low_cycles = 0;
    end
    if (busy_low_cycles > 8 && ctl_busy) begin
      fail("ctl_busy high with no buffer and no result held");
      busy_low_cycles = 0;
    end
    if (core_rst_n && cycle > reset_end + 1 && (^{fd_take, fd_req, fd_near, fd_release, res_valid, res_last, ctl_busy}) === 1'bx) begin
      fail("an output is unknown");
    end
  endtask

  bit offer_in_reset;
  int reset_at_beat;
  int settings_request;

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR %s cycle %0d: watchdog", test, cycle);
      $display("BENCH FAIL %s: watchdog after %0d cycles", test, watchdog_cycles);
      $finish;
    end
    output_checks();
    if (settings_request >= 0) begin
      drive_settings(settings_request);
      settings_request = -1;
    end
    if (reset_left > 0) begin
      if (!core_rst_n && reset_left == 1) begin
        reset_end = cycle;
      end
      core_rst_n = reset_left == 1;
      reset_left--;
    end

    // the feeder and the collector share the tile's reset
    if (!core_rst_n) begin
      feeder_reset(offer_in_reset);
      collector_reset();
      take_case.delete();
      take_cycle.delete();
      take_near_passes.delete();
      take_released.delete();
      if (offer_in_reset) begin
        feeder_offer();
      end
    end else begin
      feeder_step();
      collector_step();
      if (reset_at_beat >= 0 && res_valid && (beat_count == reset_at_beat + 1 || (reset_at_beat == 3 && res_last))) begin
        reset_at_beat = -1;
        start_reset(RESET_CYCLES);
        reset_start = cycle;
        core_rst_n = 1'b0;
        reset_left--;
      end
    end
  end

  task automatic start_reset(int length);
    reset_start = cycle + 1;
    reset_end = cycle + length + 1;
    reset_left = length + 1;
  endtask

  // sequencing, on the rising edge so that the models read settled values
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_results(int count);
    while (results < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_idle();
    while (offer_queue.size() > 0 || take_case.size() > 0 || reading_buffer >= 0 || beat_count != 0
           || buffer_state[0] != FREE || buffer_state[1] != FREE) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_takes(int count);
    while (takes < count) begin
      @(posedge core_clk);
    end
  endtask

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

  // a group with each case's own settings
  task automatic run_group(int group);
    int count;
    int first;
    count = count_group(group);
    for (int n = 0; n < count; n++) begin
      first = takes;
      drive_settings_at_posedge(case_set(group_case(group, n), 0));
      wait_cycles(4);
      offer_queue.push_back(group_case(group, n));
      while (takes == first) begin
        @(posedge core_clk);
      end
      wait_cycles(3);
    end
  endtask

  task automatic drive_settings_at_posedge(int set);
    settings_request = set;
    @(posedge core_clk);
    while (settings_request >= 0) begin
      @(posedge core_clk);
    end
  endtask

  // runs
  task automatic run_workload();
    int count;
    int cycles_per_histogram;

    // the latency of the feeder in the top
    feed_latency = 4;
    count = count_group(WORKLOAD);
    for (int n = 0; n < count; n++) begin
      offer_queue.push_back(group_case(WORKLOAD, n));
    end
    wait_results(count);
    cycles_per_histogram = (last_result_cycle - first_result_cycle + count - 2) / (count - 1);
    $display("FIGURE cycles_per_histogram %0d", cycles_per_histogram);
  endtask

  task automatic run_divergence();
    feed_latency = 5;
    run_group(DIVERGENCE);
    wait_idle();
  endtask

  task automatic run_packets();
    refill_delay = 30;
    run_group(PACKETS);
    wait_idle();
  endtask

  task automatic run_edges();
    feed_latency = 7;
    run_group(EDGES);
    wait_idle();
  endtask

  // settings changed after every take, then swept across a take
  task automatic run_settings();
    int index;
    int offset;
    int latency;
    int first;
    int change;
    int start;
    bit pushed;
    bit changed;
    int seen_old;

    index = group_case(SETTINGS, 0);
    drive_settings_at_posedge(case_set(index, 0));
    for (int n = 0; n < 16; n++) begin
      offer_queue.push_back(group_case(SETTINGS, n));
    end
    for (int n = 0; n < 16; n++) begin
      wait_takes(n + 1);
      wait_cycles(5);
      drive_settings_at_posedge(case_set(group_case(SETTINGS, n), n % 2 == 0 ? 1 : 0));
    end
    wait_idle();

    // take latency from the offer with an idle tile
    latency = -1;
    seen_old = 0;
    for (int n = 16; n < 32; n++) begin
      index = group_case(SETTINGS, n);
      if (index < 0) begin
        break;
      end
      drive_settings_at_posedge(case_set(index, 0));
      wait_cycles(3);
      first = results;
      offset = n - 16 - 8;
      if (latency < 0) begin
        offer_queue.push_back(index);
        wait_takes(takes + 1);
        latency = take_cycle[take_cycle.size() - 1] - ready_since;
        wait_cycles(10);
        drive_settings_at_posedge(case_set(index, 1));
      end else begin
        start = cycle + 10;
        change = start + latency + offset;
        pushed = 0;
        changed = 0;
        while (!pushed || !changed) begin
          if (!pushed && cycle >= start) begin
            offer_queue.push_back(index);
            pushed = 1;
          end
          if (!changed && cycle >= change) begin
            settings_request = case_set(index, 1);
            changed = 1;
          end
          @(posedge core_clk);
        end
      end
      wait_results(first + 1);
      wait_idle();

      // the change moves later against the take, so new settings must never follow old ones
      if (n > 16 && variant_seen[variant_seen.size() - 1] == 0) begin
        seen_old = 1;
      end else if (n > 16 && seen_old) begin
        fail($sformatf("settings changed %0d cycles from the take gave new settings after a later change gave old", offset));
      end
    end
  endtask

  // slow grants, then a grant held high over a tile with two finished results
  task automatic run_grant();
    int count;
    int base;
    grant_mode = GRANT_SLOW;
    feed_latency = 4;
    refill_delay = 7;
    count = count_group(POOL);
    for (int n = 0; n < 8; n++) begin
      offer_queue.push_back(group_case(POOL, n));
    end
    wait_results(8);
    wait_idle();

    grant_mode = GRANT_NONE;
    base = results;
    for (int n = 8; n < count; n++) begin
      offer_queue.push_back(group_case(POOL, n));
    end
    wait_takes(10);
    wait_cycles(1600);
    if (reading_buffer >= 0 || takes != 10) begin
      fail("a tile with two unsent results took a third buffer");
    end
    if (!ctl_busy) begin
      fail("ctl_busy low with two unsent results");
    end
    grant_mode = GRANT_HOLD;
    wait_results(base + 1);
    wait_cycles(250);
    if (results != base + 1) begin
      fail("second result sent on a grant that was never low after res_last");
    end
    wait_results(base + count - 8);
    grant_mode = GRANT_FAST;
    wait_idle();
  endtask

  // resets at random points and on each result beat, with a buffer offered as the reset ends or held through it
  task automatic run_reset();
    int count;
    count = count_group(POOL);
    for (int n = 0; n < 12; n++) begin
      wait_idle();
      for (int m = 0; m < 3; m++) begin
        offer_queue.push_back(group_case(POOL, (3 * n + m) % count));
      end
      if (n < 8) begin
        wait_cycles(20 + $urandom % 3000);
        start_reset(RESET_CYCLES);
      end else begin
        reset_at_beat = n - 8;
      end
      while (reset_left == 0) begin
        @(posedge core_clk);
      end
      offer_queue.delete();
      offer_in_reset = n % 2;
      offer_queue.push_back(group_case(POOL, (5 * n + 1) % count));
      while (reset_left > 0) begin
        @(posedge core_clk);
      end
      offer_in_reset = 1'b0;
      wait_idle();
    end
  endtask

  initial begin
    int loaded;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    results = 0;
    takes = 0;
    feed_latency = 3;
    refill_delay = 0;
    grant_mode = GRANT_FAST;
    reset_left = 0;
    reset_start = -1;
    reset_end = 0;
    busy_low_cycles = 0;
    settings_request = -1;
    settings_now = -1;
    offer_in_reset = 1'b0;
    reset_at_beat = -1;
    first_result_cycle = 0;
    last_result_cycle = 0;
    fd_channel = '0;
    fd_flags = '0;
    fd_data = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    watchdog_cycles = 200000;

    for (int n = 0; n < SCENE_LINES; n++) begin
      scene_beats[n] = '0;
    end
    for (int n = 0; n < CASE_LINES; n++) begin
      case_lines[n] = '0;
    end
    for (int n = 0; n < SET_LINES; n++) begin
      set_words[n] = '0;
    end
    $readmemh("tests/cases/tile/scenes.hex", scene_beats);
    $readmemh("tests/cases/tile/cases.hex", case_lines);
    $readmemh("tests/cases/tile/expect.hex", expect_beats);
    $readmemh("tests/cases/tile/settings.hex", set_words);
    lanes_word[0] = '0;
    $readmemh("tests/cases/tile/lanes.hex", lanes_word);
    lanes = int'(lanes_word[0]);
    case_count = 0;
    while (case_count < CASE_LINES && case_group(case_count) != 0) begin
      case_count++;
    end
    loaded = count_group(WORKLOAD) * count_group(DIVERGENCE) * count_group(SETTINGS) * count_group(PACKETS)
             * count_group(EDGES) * count_group(POOL);
    if (loaded == 0 || set_words[3] == 0 || lanes < 2 || lanes > LANES_MAX) begin
      $display("BENCH FAIL %s: case files missing or empty under tests/cases/tile", test);
      $finish;
    end

    feeder_reset(1'b0);
    collector_reset();
    drive_settings(0);
    start_reset(RESET_CYCLES);
    while (reset_left > 0) begin
      @(posedge core_clk);
    end

    case (test)
      "workload": run_workload();
      "divergence": run_divergence();
      "settings": run_settings();
      "grant": run_grant();
      "reset": run_reset();
      "packets": run_packets();
      "edges": run_edges();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();

    if (results == 0) begin
      fail("no result seen");
    end
    $display("%s: %0d results, %0d takes, %0d cycles", test, results, takes, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
