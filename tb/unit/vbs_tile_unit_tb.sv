module vbs_tile_unit_tb;
  import vbs_pkg::*;

  localparam int MAX_CASES = 32;
  localparam int FEED_LATENCY = 2;
  localparam int TIMEOUT = 20000;

  logic                   clk;
  logic                   rst_n;
  logic                   fd_ready;
  logic [CHANNEL_W-1:0]   fd_channel;
  logic [FLAGS_W-1:0]     fd_flags;
  logic                   fd_valid;
  logic [BIN_W*LANES-1:0] fd_data;
  logic                   fd_take;
  logic                   fd_req;
  logic                   fd_near;
  logic                   fd_release;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   res_last;
  logic                   res_ready;
  logic [7:0]             ctl_cfar_scale;
  logic [15:0]            ctl_cfar_min;
  logic [A_W-1:0]         ctl_a_min;
  logic [A_W-1:0]         ctl_a_max;
  logic [K_W-1:0]         ctl_k_min;
  logic [K_W-1:0]         ctl_k_max;
  logic                   ctl_busy;
  logic [3:0]             scan_out;

  vbs_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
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
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // cases
  int               cases;
  string            name [MAX_CASES];
  logic [31:0]      setting [MAX_CASES][8];
  logic [63:0]      expect_beat [MAX_CASES][RESULT_BEATS];
  logic [BIN_W-1:0] scene_bins [MAX_CASES][BINS];

  int passed;
  int failed;
  int cycle;

  // every error counts, the first few are printed
  task automatic error(input string text);
    if (failed < 20) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
    failed++;
  endtask

  task automatic load_cases(input string directory);
    int handle;
    string line;
    string case_name;
    logic [BIN_W:0] scene [BINS];
    int fields;
    handle = $fopen({directory, "/cases.txt"}, "r");
    if (handle == 0) begin
      $display("error: cannot open %s/cases.txt", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    cases = 0;
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", case_name,
                       setting[cases][0], setting[cases][1], setting[cases][2], setting[cases][3],
                       setting[cases][4], setting[cases][5], setting[cases][6], setting[cases][7],
                       expect_beat[cases][0], expect_beat[cases][1], expect_beat[cases][2], expect_beat[cases][3]);
      if (fields != 13) begin
        $display("error: unparsed line in cases.txt: %s", line);
        $display("0 passed, 1 failed");
        $finish;
      end
      name[cases] = case_name;
      // the extra top bit marks a bin that the file did not fill
      for (int i = 0; i < BINS; i++) begin
        scene[i] = {1'b1, BIN_W'(0)};
      end
      $readmemh({directory, "/", case_name, ".hex"}, scene);
      for (int i = 0; i < BINS; i++) begin
        if (scene[i][BIN_W]) begin
          $display("error: %s.hex holds fewer than %0d bins", case_name, BINS);
          $display("0 passed, 1 failed");
          $finish;
        end
        scene_bins[cases][i] = scene[i][BIN_W-1:0];
      end
      cases++;
    end
    $fclose(handle);
    if (cases == 0) begin
      $display("error: no cases in %s", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  // feeder: the offer, the held buffer and its passes
  int  offered;
  int  held;
  int  takes;
  int  take_cycle [$];
  bit  pass_busy;
  bit  full_done;
  int  pass_pairs;
  int  pass_index;
  int  pass_wait;
  int  sequence_total;
  int  offer_delay;
  bit  feeder_on;
  bit  ready_history [2];

  // the tile decides a take on the fd_ready that its input register caught an edge earlier
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !feeder_on) begin
      held = -1;
      pass_busy = 0;
      full_done = 0;
      pass_wait = 0;
      offer_delay = 2;
    end else begin
      if (fd_take) begin
        if (!ready_history[1]) begin
          error("fd_take while fd_ready is low");
        end else if (held >= 0) begin
          error("fd_take before the previous buffer was released");
        end else begin
          held = offered;
          offered++;
          takes++;
          take_cycle.push_back(cycle);
          full_done = 0;
          offer_delay = 2;
        end
      end
      if (fd_req) begin
        if (held < 0) begin
          error("fd_req without a buffer");
        end else if (pass_busy) begin
          error("fd_req before the last bin of the previous pass");
        end else begin
          pass_busy = 1;
          pass_wait = FEED_LATENCY;
          pass_index = 0;
          pass_pairs = fd_near ? NEAR_BINS / LANES : BINS / LANES;
          if (!fd_near) begin
            full_done = 0;
          end
        end
      end
      if (fd_release) begin
        if (held < 0) begin
          error("fd_release without a buffer");
        end else if (pass_busy || !full_done) begin
          error("fd_release before the last bin of a full pass");
        end
        held = -1;
      end
      if (offer_delay > 0) begin
        offer_delay--;
      end
    end
    ready_history[1] = ready_history[0];
    ready_history[0] = fd_ready;
  end

  // feeder outputs change on the falling edge
  always @(negedge clk) begin
    fd_valid <= 1'b0;
    fd_data <= (BIN_W*LANES)'($urandom);
    if (pass_busy) begin
      if (pass_wait > 0) begin
        pass_wait--;
      end else begin
        fd_valid <= 1'b1;
        for (int j = 0; j < LANES; j++) begin
          fd_data[BIN_W*j +: BIN_W] <= scene_bins[held % cases][LANES*pass_index + j];
        end
        pass_index++;
        if (pass_index == pass_pairs) begin
          pass_busy = 0;
          if (pass_pairs == BINS / LANES) begin
            full_done = 1;
          end
        end
      end
    end
    fd_ready <= feeder_on && rst_n && offered < sequence_total && offer_delay == 0;
    fd_channel <= offered < sequence_total ? CHANNEL_W'(setting[offered % cases][0]) : CHANNEL_W'($urandom);
    fd_flags <= offered < sequence_total ? FLAGS_W'(setting[offered % cases][1]) : FLAGS_W'($urandom);
    // the settings of the offered histogram; a take must latch them
    if (offered < sequence_total) begin
      ctl_cfar_scale <= 8'(setting[offered % cases][2]);
      ctl_cfar_min <= 16'(setting[offered % cases][3]);
      ctl_a_min <= A_W'(setting[offered % cases][4]);
      ctl_a_max <= A_W'(setting[offered % cases][5]);
      ctl_k_min <= K_W'(setting[offered % cases][6]);
      ctl_k_max <= K_W'(setting[offered % cases][7]);
    end else begin
      ctl_cfar_scale <= 8'($urandom);
      ctl_cfar_min <= 16'($urandom);
      ctl_a_min <= A_W'($urandom);
      ctl_a_max <= A_W'($urandom);
      ctl_k_min <= K_W'($urandom);
      ctl_k_max <= K_W'($urandom);
    end
  end

  // result sink: a grant for one whole result, low for at least a cycle after res_last
  int  results;
  int  result_cycle [$];
  int  beat_index;
  int  grant_gap;
  int  hold_off;
  int  grant_low;
  bit  granted;
  logic [63:0] beat_seen [RESULT_BEATS];

  always @(posedge clk) begin
    if (!rst_n || !feeder_on) begin
      granted = 0;
      beat_index = 0;
      grant_gap = 1;
    end else begin
      if (res_valid) begin
        if (!granted) begin
          error("res_valid without a grant");
        end
        beat_seen[beat_index] = res_data;
        if (res_last != (beat_index == RESULT_BEATS - 1)) begin
          error($sformatf("res_last on beat %0d", beat_index));
        end
        beat_index++;
        if (beat_index == RESULT_BEATS || res_last) begin
          check_result();
          beat_index = 0;
          granted = 0;
          grant_gap = grant_low + $urandom_range(0, 1);
        end
      end else if (beat_index != 0) begin
        error("result beats not on consecutive cycles");
        beat_index = 0;
      end
      if (!granted) begin
        if (grant_gap > 0) begin
          grant_gap--;
        end else if (hold_off == 0) begin
          granted = 1;
        end
      end
      if (hold_off > 0) begin
        hold_off--;
      end
    end
  end

  always @(negedge clk) begin
    res_ready <= granted;
  end

  task automatic check_result();
    int index;
    bit good;
    index = results % cases;
    good = 1;
    for (int b = 0; b < RESULT_BEATS; b++) begin
      if (beat_seen[b] !== expect_beat[index][b]) begin
        good = 0;
      end
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("error: cycle %0d: result %0d (%s) differs from the model", cycle, results, name[index]);
      for (int b = 0; b < RESULT_BEATS; b++) begin
        $display("  beat %0d got %016x want %016x", b, beat_seen[b], expect_beat[index][b]);
      end
    end
    results++;
    result_cycle.push_back(cycle);
  endtask

  // a take must wait while both context copies hold unsent results
  always @(posedge clk) begin
    if (rst_n && feeder_on) begin
      if (takes - results > 2) begin
        error("a third histogram taken while two results are unsent");
      end
      if ((takes != results || held >= 0) && !ctl_busy && cycle > take_cycle[$] + 2) begin
        error("ctl_busy low while the tile holds a buffer or a result");
      end
    end
  end

  task automatic run(input string label, input int total, input int grant_hold, input int low_cycles,
                     input int cut_after);
    int waited;
    rst_n = 1'b0;
    feeder_on = 0;
    repeat (10) @(negedge clk);
    offered = 0;
    takes = 0;
    results = 0;
    take_cycle.delete();
    result_cycle.delete();
    take_cycle.push_back(0);
    sequence_total = total;
    hold_off = grant_hold;
    grant_low = low_cycles;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (ctl_busy !== 1'b0 || fd_take !== 1'b0 || fd_req !== 1'b0 || res_valid !== 1'b0 || scan_out !== 4'd0) begin
      error("outputs not idle after reset");
    end
    feeder_on = 1;
    waited = 0;
    while (results < total && waited < total * TIMEOUT && (cut_after == 0 || waited < cut_after)) begin
      @(negedge clk);
      waited++;
    end
    if (cut_after > 0) begin
      $display("%s: reset after %0d cycles, %0d taken, %0d results", label, waited, takes, results);
    end else begin
      finish_run(label, total);
    end
  endtask

  task automatic finish_run(input string label, input int total);
    int longest;
    if (results < total) begin
      error($sformatf("%s: %0d of %0d results", label, results, total));
    end
    repeat (20) @(negedge clk);
    if (ctl_busy) begin
      error($sformatf("%s: ctl_busy high after the last result", label));
    end
    void'(take_cycle.pop_front());
    longest = 0;
    for (int n = 1; n < take_cycle.size(); n++) begin
      if (take_cycle[n] - take_cycle[n-1] > longest) begin
        longest = take_cycle[n] - take_cycle[n-1];
      end
    end
    $display("%s: %0d histograms, %0d cycles from the first take to the last, longest take to take %0d",
             label, take_cycle.size(), take_cycle[$] - take_cycle[0], longest);
  endtask

  initial begin
    string directory;
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    feeder_on = 0;
    res_ready = 1'b0;
    fd_valid = 1'b0;
    fd_ready = 1'b0;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/tile_unit";
    end
    load_cases(directory);

    // every case back to back with the shortest grant gaps, then with the
    // grants held off so that both context copies fill and the third take
    // must wait, and with the grant low for four or five cycles, so that a
    // tile sending on the stale grant would be caught; then cut by a reset in
    // the second histogram's iterations and run again from the start
    run("continuous", cases, 0, 1, 0);
    run("held grants", cases, 6000, 4, 0);
    run("cut", cases, 0, 1, 2200);
    run("after reset", cases, 0, 1, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
