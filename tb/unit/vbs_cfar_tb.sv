module vbs_cfar_tb;
  import vbs_pkg::*;

  localparam int TIMEOUT = 100;

  logic clk;
  logic rst;
  logic start;
  logic in_valid;
  logic signed [LANES*Y_W-1:0] y_in;
  logic [7:0] scale;
  logic [15:0] cfar_min;
  logic done;
  logic [2:0] peak_count;
  logic [10:0] detections;
  logic [PEAKS*10-1:0] peak_bin;
  logic [PEAKS*16-1:0] peak_y;

  int passed;
  int failed;
  int cycle;
  int dones;
  int done_cycle;
  int last_valid_cycle;
  int latency;
  bit holding;
  logic [2:0] held_count;
  logic [10:0] held_detections;
  logic [PEAKS*10-1:0] held_bin;
  logic [PEAKS*16-1:0] held_y;

  int y_values [BINS];
  int want_bin [PEAKS];
  int want_y [PEAKS];

  vbs_cfar dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .in_valid(in_valid),
    .y_in(y_in),
    .scale(scale),
    .cfar_min(cfar_min),
    .done(done),
    .peak_count(peak_count),
    .detections(detections),
    .peak_bin(peak_bin),
    .peak_y(peak_y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // done pulses and the outputs held after them
  always @(posedge clk) begin
    cycle++;
    if (in_valid) begin
      last_valid_cycle = cycle;
    end
    if (done) begin
      dones++;
      if (done_cycle == cycle - 1) begin
        $display("error: done longer than one cycle at cycle %0d", cycle);
        failed++;
      end
      done_cycle = cycle;
    end
    if (holding && !start && !done) begin
      if (peak_count !== held_count || detections !== held_detections || peak_bin !== held_bin || peak_y !== held_y) begin
        $display("error: outputs changed after done at cycle %0d", cycle);
        failed++;
        holding = 0;
      end
    end
    if (done) begin
      holding = 1;
      held_count = peak_count;
      held_detections = detections;
      held_bin = peak_bin;
      held_y = peak_y;
    end
    if (start || rst) begin
      holding = 0;
    end
  end

  function automatic logic signed [LANES*Y_W-1:0] noise();
    logic signed [LANES*Y_W-1:0] value;
    for (int j = 0; j < LANES; j++) begin
      value[j*Y_W +: Y_W] = Y_W'($urandom);
    end
    return value;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      start = 1'b0;
      in_valid = 1'b0;
      y_in = noise();
    end
  endtask

  // a pass cut by a reset must leave no done and clear the outputs
  task automatic reset_in_pass(input int pairs);
    int dones_before;
    @(negedge clk);
    start = 1'b1;
    scale = 8'h30;
    cfar_min = 16'd0;
    @(negedge clk);
    start = 1'b0;
    for (int n = 0; n < pairs; n++) begin
      in_valid = 1'b1;
      y_in = noise();
      @(negedge clk);
    end
    in_valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    dones_before = dones;
    idle(TIMEOUT);
    if (dones != dones_before) begin
      $display("error: done after a reset in the pass");
      failed++;
    end
    if (peak_count !== '0 || detections !== '0 || peak_bin !== '0 || peak_y !== '0) begin
      $display("error: outputs not cleared by the reset");
      failed++;
    end
  endtask

  task automatic run_case(input string name, input int scale_value, input int minimum, input int want_count,
                          input int want_detections, input int lead, input int gap);
    int dones_before;
    int waited;
    bit good;

    idle(gap);
    @(negedge clk);
    start = 1'b1;
    scale = 8'(scale_value);
    cfar_min = 16'(minimum);
    idle(lead);
    dones_before = dones;
    for (int n = 0; n < BINS / LANES; n++) begin
      @(negedge clk);
      start = 1'b0;
      in_valid = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        y_in[j*Y_W +: Y_W] = Y_W'(y_values[LANES*n + j]);
      end
      if (dones != dones_before) begin
        $display("error: %s: done before the last pair", name);
        failed++;
        dones_before = dones;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    y_in = noise();

    waited = 0;
    while (dones == dones_before && waited < TIMEOUT) begin
      @(negedge clk);
      y_in = noise();
      waited++;
    end
    scale = 8'($urandom);
    cfar_min = 16'($urandom);
    if (dones == dones_before) begin
      $display("error: %s: no done within %0d cycles", name, TIMEOUT);
      failed++;
      return;
    end
    if (dones != dones_before + 1) begin
      $display("error: %s: %0d done pulses", name, dones - dones_before);
      failed++;
    end
    if (latency < 0) begin
      latency = done_cycle - last_valid_cycle;
    end else if (done_cycle - last_valid_cycle != latency) begin
      $display("error: %s: latency %0d, earlier %0d", name, done_cycle - last_valid_cycle, latency);
      failed++;
    end

    good = peak_count == 3'(want_count) && detections == 11'(want_detections);
    for (int p = 0; p < PEAKS; p++) begin
      good &= peak_bin[p*10 +: 10] == 10'(want_bin[p]) && peak_y[p*16 +: 16] == 16'(want_y[p]);
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("error: %s: scale %0d minimum %0d", name, scale_value, minimum);
      $display("  got  count %0d detections %0d", peak_count, detections);
      $display("  want count %0d detections %0d", want_count, want_detections);
      for (int p = 0; p < PEAKS; p++) begin
        $display("  peak %0d got bin %0d y %0d, want bin %0d y %0d", p, peak_bin[p*10 +: 10], peak_y[p*16 +: 16],
                 want_bin[p], want_y[p]);
      end
    end
  endtask

  // every line is read whole, so that a comment or a short line cannot shift the fields
  task automatic next_line(input int fd, output string line, output bit found);
    found = 0;
    while (!found) begin
      if ($fgets(line, fd) == 0) begin
        return;
      end
      found = line.len() > 1 && line.substr(0, 0) != "#";
    end
  endtask

  task automatic run_file(input string path, input int variant);
    int fd;
    int count;
    string line;
    bit found;
    string word;
    string name;
    int scale_value;
    int minimum;
    int want_count;
    int want_detections;
    int row [16];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", path);
      failed++;
      return;
    end
    count = 0;
    next_line(fd, line, found);
    while (found) begin
      if ($sscanf(line, "%s %s %d %d", word, name, scale_value, minimum) != 4 || word != "case") begin
        $display("error: %s: unparsed line: %s", path, line);
        failed++;
        break;
      end
      for (int first = 0; first < BINS; first += 16) begin
        next_line(fd, line, found);
        if (!found || $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
            row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7],
            row[8], row[9], row[10], row[11], row[12], row[13], row[14], row[15]) != 16) begin
          $display("error: %s: case %s is short of bins at %0d", path, name, first);
          failed++;
          $fclose(fd);
          return;
        end
        for (int m = 0; m < 16; m++) begin
          y_values[first + m] = row[m];
        end
      end
      next_line(fd, line, found);
      if (!found || $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", word, want_count,
          want_detections, want_bin[0], want_y[0], want_bin[1], want_y[1], want_bin[2], want_y[2],
          want_bin[3], want_y[3]) != 11 || word != "expect") begin
        $display("error: %s: case %s has no full expectation", path, name);
        failed++;
        break;
      end
      run_case(name, scale_value, minimum, want_count, want_detections, (count + variant) % 4, (count + 2 * variant) % 3);
      count++;
      next_line(fd, line, found);
    end
    $fclose(fd);
    if (count == 0) begin
      $display("error: no cases in %s", path);
      failed++;
    end
  endtask

  initial begin
    string directory;
    passed = 0;
    failed = 0;
    cycle = 0;
    dones = 0;
    done_cycle = -2;
    holding = 0;
    latency = -1;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/cfar";
    end

    rst = 1'b1;
    start = 1'b0;
    in_valid = 1'b0;
    y_in = '0;
    scale = '0;
    cfar_min = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    reset_in_pass(300);
    run_file({directory, "/cases.txt"}, 0);
    reset_in_pass(511);
    run_file({directory, "/cases.txt"}, 1);

    idle(TIMEOUT);
    $display("latency: last pair to done %0d cycles", latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
