module vbs_solver_tb;
  import vbs_pkg::*;

  localparam int TIMEOUT = 80;

  logic clk;
  logic rst;
  logic guess_start;
  logic signed [32:0] m0c;
  logic signed [39:0] m1c;
  logic step_start;
  logic signed [ACC_W-1:0] s_ee;
  logic signed [ACC_W-1:0] s_iee;
  logic signed [ACC_W-1:0] s_iiee;
  logic signed [ACC_W-1:0] s_er;
  logic signed [ACC_W-1:0] s_ier;
  logic [A_W-1:0] a_in;
  logic [K_W-1:0] k_in;
  logic [A_W-1:0] a_min;
  logic [A_W-1:0] a_max;
  logic [K_W-1:0] k_min;
  logic [K_W-1:0] k_max;
  logic done;
  logic abort;
  logic [1:0] cause;
  logic [A_W-1:0] a_out;
  logic [K_W-1:0] k_out;

  int passed;
  int failed;
  int step_latency;
  int guess_latency;
  int starts;
  int dones;
  logic [A_W-1:0] a_before;
  logic [K_W-1:0] k_before;

  vbs_solver dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .guess_start(guess_start),
    .m0c(m0c),
    .m1c(m1c),
    .step_start(step_start),
    .s_ee(s_ee),
    .s_iee(s_iee),
    .s_iiee(s_iiee),
    .s_er(s_er),
    .s_ier(s_ier),
    .a_in(a_in),
    .k_in(k_in),
    .a_min(a_min),
    .a_max(a_max),
    .k_min(k_min),
    .k_max(k_max),
    .done(done),
    .abort(abort),
    .cause(cause),
    .a_out(a_out),
    .k_out(k_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // protocol checks on every cycle: never more dones than starts, so a done lasts one
  // cycle, and results that change only with done
  always @(posedge clk) begin
    if (!rst) begin
      if (done) begin
        dones++;
      end
      if (dones > starts) begin
        $display("error: done without a start at %0t", $time);
        failed++;
        dones = starts;
      end
      if ((a_out != a_before || k_out != k_before) && !done) begin
        $display("error: a_out or k_out changed without done at %0t", $time);
        failed++;
      end
    end
    a_before = a_out;
    k_before = k_out;
  end

  task automatic finish_check(input string what, input int line, input int kind, input int latency,
                              input logic [1:0] want_cause, input logic [A_W-1:0] want_a,
                              input logic [K_W-1:0] want_k, inout int expected_latency);
    logic good;
    good = (cause == want_cause) && (abort == (want_cause != CAUSE_NONE));
    if (want_cause == CAUSE_NONE) begin
      good = good && (a_out == want_a) && (k_out == want_k);
    end

    // every operation that runs to the update takes the same time
    if (want_cause == CAUSE_NONE || (want_cause == CAUSE_RANGE && latency > 2)) begin
      if (expected_latency == 0) begin
        expected_latency = latency;
      end else if (latency != expected_latency) begin
        $display("error: %s line %0d latency %0d, earlier %0d", what, line, latency, expected_latency);
        good = 1'b0;
      end
    end

    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("fail: %s line %0d kind %0d: cause %0d a %05h k %04h, expected cause %0d a %05h k %04h",
               what, line, kind, cause, a_out, k_out, want_cause, want_a, want_k);
    end
  endtask

  // called in the cycle after the start; returns the cycles from the start to done
  task automatic wait_done(output int latency);
    latency = 1;
    while (!done && latency < TIMEOUT) begin
      @(negedge clk);
      latency++;
    end
  endtask

  // the next start goes out in the done cycle or a few cycles later
  task automatic gap(input int seed);
    int cycles;
    cycles = seed % 4;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
    end
  endtask

  task automatic run_guesses(input string path);
    int fd;
    int line;
    int fields;
    int kind;
    int latency;
    string text;
    logic [32:0] m0c_value;
    logic [39:0] m1c_value;
    logic [A_W-1:0] a_min_value;
    logic [A_W-1:0] a_max_value;
    logic [K_W-1:0] k_min_value;
    logic [K_W-1:0] k_max_value;
    logic [1:0] want_cause;
    logic [A_W-1:0] want_a;
    logic [K_W-1:0] want_k;
    int count;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", path);
      failed++;
      return;
    end
    line = 0;
    count = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (text.len() < 2 || text.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h", kind, m0c_value, m1c_value, a_min_value,
                       a_max_value, k_min_value, k_max_value, want_cause, want_a, want_k);
      if (fields != 10) begin
        $display("error: %s line %0d not parsed", path, line);
        failed++;
        continue;
      end
      m0c = m0c_value;
      m1c = m1c_value;
      a_min = a_min_value;
      a_max = a_max_value;
      k_min = k_min_value;
      k_max = k_max_value;
      a_in = A_W'($urandom);
      k_in = K_W'($urandom);
      guess_start = 1'b1;
      starts++;
      @(negedge clk);
      guess_start = 1'b0;
      wait_done(latency);
      finish_check("guess", line, kind, latency, want_cause, want_a, want_k, guess_latency);
      count++;
      gap(line);
    end
    $fclose(fd);
    if (count == 0) begin
      $display("error: no cases in %s", path);
      failed++;
    end
  endtask

  task automatic run_steps(input string path);
    int fd;
    int line;
    int fields;
    int kind;
    int latency;
    string text;
    logic [39:0] sum_values [5];
    logic [A_W-1:0] a_value;
    logic [K_W-1:0] k_value;
    logic [A_W-1:0] a_min_value;
    logic [A_W-1:0] a_max_value;
    logic [K_W-1:0] k_min_value;
    logic [K_W-1:0] k_max_value;
    logic [1:0] want_cause;
    logic [A_W-1:0] want_a;
    logic [K_W-1:0] want_k;
    int count;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("error: cannot open %s", path);
      failed++;
      return;
    end
    line = 0;
    count = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (text.len() < 2 || text.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", kind, sum_values[0], sum_values[1],
                       sum_values[2], sum_values[3], sum_values[4], a_value, k_value, a_min_value, a_max_value,
                       k_min_value, k_max_value, want_cause, want_a, want_k);
      if (fields != 15) begin
        $display("error: %s line %0d not parsed", path, line);
        failed++;
        continue;
      end
      s_ee = sum_values[0];
      s_iee = sum_values[1];
      s_iiee = sum_values[2];
      s_er = sum_values[3];
      s_ier = sum_values[4];
      a_in = a_value;
      k_in = k_value;
      a_min = a_min_value;
      a_max = a_max_value;
      k_min = k_min_value;
      k_max = k_max_value;
      m0c = 33'({$urandom, $urandom});
      m1c = 40'({$urandom, $urandom});
      step_start = 1'b1;
      starts++;
      @(negedge clk);
      step_start = 1'b0;
      wait_done(latency);
      finish_check("step", line, kind, latency, want_cause, want_a, want_k, step_latency);
      count++;
      gap(line);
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
    step_latency = 0;
    guess_latency = 0;
    starts = 0;
    dones = 0;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/solver";
    end

    rst = 1'b1;
    guess_start = 1'b0;
    step_start = 1'b0;
    m0c = '0;
    m1c = '0;
    s_ee = '0;
    s_iee = '0;
    s_iiee = '0;
    s_er = '0;
    s_ier = '0;
    a_in = '0;
    k_in = '0;
    a_min = '0;
    a_max = '0;
    k_min = '0;
    k_max = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    run_guesses({directory, "/guess.txt"});
    run_steps({directory, "/step.txt"});
    run_guesses({directory, "/guess.txt"});

    repeat (TIMEOUT) @(negedge clk);
    if (dones != starts) begin
      $display("error: %0d starts, %0d dones", starts, dones);
      failed++;
    end
    $display("latency: start guess %0d cycles, step %0d cycles", guess_latency, step_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
