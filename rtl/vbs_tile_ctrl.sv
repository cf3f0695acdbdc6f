module vbs_tile_ctrl
  import vbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   fd_ready,
  input  logic [CHANNEL_W-1:0]   fd_channel,
  input  logic [FLAGS_W-1:0]     fd_flags,
  input  logic                   fd_valid,
  input  logic                   res_ready,
  input  logic [7:0]             ctl_cfar_scale,
  input  logic [15:0]            ctl_cfar_min,
  input  logic [A_W-1:0]         ctl_a_min,
  input  logic [A_W-1:0]         ctl_a_max,
  input  logic [K_W-1:0]         ctl_k_min,
  input  logic [K_W-1:0]         ctl_k_max,

  output logic                   fd_take,
  output logic                   fd_req,
  output logic                   fd_near,
  output logic                   fd_release,
  output logic                   res_valid,
  output logic [63:0]            res_data,
  output logic                   res_last,
  output logic                   busy,

  output logic                   stream_floor,
  output logic                   stream_model,
  output logic                   stream_near,
  output logic                   stream_first,
  output logic                   stream_last,
  output logic [8:0]             stream_pair,

  output logic                   floor_clear,
  input  logic                   floor_done,
  input  logic [F_W-1:0]         floor_f,

  output logic                   accum_clear,
  input  logic                   accum_done,
  input  logic                   accum_saturated,
  input  logic [5:0]             accum_group,

  output logic                   model_load,
  output logic                   model_unload,

  output logic                   guess_start,
  output logic                   step_start,
  output logic [A_W-1:0]         fit_a,
  output logic [K_W-1:0]         fit_k,
  output logic [A_W-1:0]         fit_a_min,
  output logic [A_W-1:0]         fit_a_max,
  output logic [K_W-1:0]         fit_k_min,
  output logic [K_W-1:0]         fit_k_max,
  input  logic                   solver_done,
  input  logic                   solver_abort,
  input  logic [1:0]             solver_cause,
  input  logic [A_W-1:0]         solver_a,
  input  logic [K_W-1:0]         solver_k,

  output logic [7:0]             cfar_scale,
  output logic [15:0]            cfar_min,
  input  logic                   cfar_done,
  input  logic [2:0]             cfar_peak_count,
  input  logic [10:0]            cfar_detections,
  input  logic [PEAKS*10-1:0]    cfar_peak_bin,
  input  logic [PEAKS*16-1:0]    cfar_peak_y
);

  localparam int NEAR_PAIRS = (NEAR_BINS + LANES - 1) / LANES;
  localparam int FULL_PAIRS = (BINS + LANES - 1) / LANES;

  typedef enum logic [3:0] {
    IDLE,
    FLOOR_REQUEST,
    FLOOR_PASS,
    FLOOR_FINISH,
    GUESS,
    NEAR_PASS,
    STEP,
    FULL_PASS
  } state_t;

  typedef enum logic [1:0] {
    PASS_FLOOR,
    PASS_NEAR,
    PASS_FULL
  } pass_t;

  state_t      state_q;
  pass_t       pass_q;
  logic [8:0]  pair_q;
  logic [2:0]  fit_iteration_q;
  logic        take_copy_q;
  logic        active_q;
  logic        cfar_copy_q;
  logic [1:0]  in_use_q;
  logic [1:0]  pending_q;

  logic        take;
  logic        pass_end;
  logic        fit_good;
  logic        abort_guess;
  logic        abort_sums;
  logic        abort_step;
  logic        abort;
  logic        accept;
  logic        start_near;
  logic        start_full;
  logic        sent;
  logic        send_copy_q;

  assign take = state_q == IDLE && fd_ready && !in_use_q[take_copy_q];
  assign pass_end = fd_valid && stream_last;
  assign fit_good = solver_done && !solver_abort;
  assign abort_guess = state_q == GUESS && solver_done && solver_abort;
  assign abort_sums = state_q == NEAR_PASS && accum_done && accum_saturated;
  assign abort_step = state_q == STEP && solver_done && solver_abort;
  assign abort = abort_guess || abort_sums || abort_step;
  assign accept = (state_q == GUESS || state_q == STEP) && fit_good;
  assign start_near = accept && fit_iteration_q != 3'(ITERATIONS);
  assign start_full = abort || (accept && fit_iteration_q == 3'(ITERATIONS));

  // pass stream
  assign stream_floor = fd_valid && pass_q == PASS_FLOOR;
  assign stream_model = fd_valid && pass_q != PASS_FLOOR;
  assign stream_near = pass_q == PASS_NEAR;
  assign stream_first = pair_q == '0;
  assign stream_last = pair_q == 9'(pass_q == PASS_NEAR ? NEAR_PAIRS - 1 : FULL_PAIRS - 1);
  assign stream_pair = pair_q;

  // sequence
  logic take_q;
  logic req_q;
  logic near_q;
  logic release_q;
  logic floor_clear_q;
  logic accum_clear_q;
  logic guess_start_q;
  logic step_start_q;
  logic unload_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      pass_q <= PASS_FLOOR;
      pair_q <= '0;
      fit_iteration_q <= '0;
      take_copy_q <= 1'b0;
      active_q <= 1'b0;
      cfar_copy_q <= 1'b0;
      take_q <= 1'b0;
      req_q <= 1'b0;
      near_q <= 1'b0;
      release_q <= 1'b0;
      floor_clear_q <= 1'b0;
      accum_clear_q <= 1'b0;
      guess_start_q <= 1'b0;
      step_start_q <= 1'b0;
      unload_q <= 1'b0;
    end else begin
      take_q <= 1'b0;
      req_q <= 1'b0;
      near_q <= 1'b0;
      release_q <= 1'b0;
      floor_clear_q <= 1'b0;
      accum_clear_q <= 1'b0;
      guess_start_q <= 1'b0;
      step_start_q <= 1'b0;
      unload_q <= abort;

      if (fd_valid) begin
        pair_q <= pair_q + 9'd1;
      end

      case (state_q)
        IDLE: begin
          if (take) begin
            take_q <= 1'b1;
            take_copy_q <= ~take_copy_q;
            active_q <= take_copy_q;
            fit_iteration_q <= '0;
            state_q <= FLOOR_REQUEST;
          end
        end
        FLOOR_REQUEST: begin
          req_q <= 1'b1;
          pass_q <= PASS_FLOOR;
          pair_q <= '0;
          floor_clear_q <= 1'b1;
          state_q <= FLOOR_PASS;
        end
        FLOOR_PASS: begin
          if (pass_end) begin
            state_q <= FLOOR_FINISH;
          end
        end
        FLOOR_FINISH: begin
          if (floor_done) begin
            guess_start_q <= 1'b1;
            state_q <= GUESS;
          end
        end
        GUESS: begin
          if (accept) begin
            fit_iteration_q <= 3'd1;
          end
        end
        NEAR_PASS: begin
          // the sums are done only after the last bin of the pass has arrived
          if (accum_done && !accum_saturated) begin
            step_start_q <= 1'b1;
            state_q <= STEP;
          end
        end
        STEP: begin
          if (start_near) begin
            fit_iteration_q <= fit_iteration_q + 3'd1;
          end
        end
        default: begin
          if (pass_end) begin
            release_q <= 1'b1;
            state_q <= IDLE;
          end
        end
      endcase

      // next pass, requested in the cycle after the decision
      if (start_near) begin
        req_q <= 1'b1;
        near_q <= 1'b1;
        pass_q <= PASS_NEAR;
        pair_q <= '0;
        accum_clear_q <= 1'b1;
        state_q <= NEAR_PASS;
      end
      if (start_full) begin
        req_q <= 1'b1;
        pass_q <= PASS_FULL;
        pair_q <= '0;
        cfar_copy_q <= active_q;
        state_q <= FULL_PASS;
      end
    end
  end

  assign fd_take = take_q;
  assign fd_req = req_q;
  assign fd_near = near_q;
  assign fd_release = release_q;
  assign floor_clear = floor_clear_q;
  assign accum_clear = accum_clear_q;
  assign guess_start = guess_start_q;
  assign step_start = step_start_q;
  assign model_load = accept;
  assign model_unload = unload_q;

  // context copies, one for each buffer of the pair
  logic [CHANNEL_W-1:0] channel [2];
  logic [FLAGS_W-1:0]   flags [2];
  logic [7:0]           scale [2];
  logic [15:0]          minimum [2];
  logic [A_W-1:0]       a_min [2];
  logic [A_W-1:0]       a_max [2];
  logic [K_W-1:0]       k_min [2];
  logic [K_W-1:0]       k_max [2];
  logic [F_W-1:0]       floor [2];
  logic [A_W-1:0]       a [2];
  logic [K_W-1:0]       k [2];
  logic [1:0]           cause [2];
  logic [2:0]           iteration [2];
  logic [5:0]           group [2];
  logic [2:0]           peak_count [2];
  logic [10:0]          detections [2];
  logic [PEAKS*10-1:0]  peak_bin [2];
  logic [PEAKS*16-1:0]  peak_y [2];

  // peaks past the count read as zero
  logic [PEAKS*10-1:0] peak_bin_kept;
  logic [PEAKS*16-1:0] peak_y_kept;

  for (genvar p = 0; p < PEAKS; p++) begin : g_peak
    assign peak_bin_kept[p*10 +: 10] = cfar_peak_count > p ? cfar_peak_bin[p*10 +: 10] : '0;
    assign peak_y_kept[p*16 +: 16] = cfar_peak_count > p ? cfar_peak_y[p*16 +: 16] : '0;
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic context_clk;
    logic take_here;
    logic floor_here;
    logic fit_here;
    logic abort_here;
    logic peaks_here;

    logic [CHANNEL_W-1:0] channel_q;
    logic [FLAGS_W-1:0]   flags_q;
    logic [7:0]           scale_q;
    logic [15:0]          minimum_q;
    logic [A_W-1:0]       a_min_q;
    logic [A_W-1:0]       a_max_q;
    logic [K_W-1:0]       k_min_q;
    logic [K_W-1:0]       k_max_q;
    logic [F_W-1:0]       floor_q;
    logic [A_W-1:0]       a_q;
    logic [K_W-1:0]       k_q;
    logic [1:0]           cause_q;
    logic [2:0]           iteration_q;
    logic [5:0]           group_q;
    logic [2:0]           peak_count_q;
    logic [10:0]          detections_q;
    logic [PEAKS*10-1:0]  peak_bin_q;
    logic [PEAKS*16-1:0]  peak_y_q;

    assign take_here = take && take_copy_q == c[0];
    assign floor_here = state_q == FLOOR_FINISH && floor_done && active_q == c[0];
    assign fit_here = accept && active_q == c[0];
    assign abort_here = abort && active_q == c[0];
    assign peaks_here = cfar_done && cfar_copy_q == c[0];

    vbs_clock_gate u_context_gate (
      .clk(clk),
      .enable(take_here | floor_here | fit_here | abort_here | peaks_here),
      .reset(rst),
      .scan_en(scan_en),
      .gclk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (rst) begin
        channel_q <= '0;
        flags_q <= '0;
        scale_q <= '0;
        minimum_q <= '0;
        a_min_q <= '0;
        a_max_q <= '0;
        k_min_q <= '0;
        k_max_q <= '0;
        floor_q <= '0;
        a_q <= '0;
        k_q <= '0;
        cause_q <= '0;
        iteration_q <= '0;
        group_q <= '0;
        peak_count_q <= '0;
        detections_q <= '0;
        peak_bin_q <= '0;
        peak_y_q <= '0;
      end else if (take_here) begin
        channel_q <= fd_channel;
        flags_q <= fd_flags;
        scale_q <= ctl_cfar_scale;
        minimum_q <= ctl_cfar_min;
        a_min_q <= ctl_a_min;
        a_max_q <= ctl_a_max;
        k_min_q <= ctl_k_min;
        k_max_q <= ctl_k_max;
        floor_q <= '0;
        a_q <= '0;
        k_q <= '0;
        cause_q <= '0;
        iteration_q <= '0;
        group_q <= '0;
        peak_count_q <= '0;
        detections_q <= '0;
        peak_bin_q <= '0;
        peak_y_q <= '0;
      end else begin
        if (floor_here) begin
          floor_q <= floor_f;
        end
        if (fit_here) begin
          a_q <= solver_a;
          k_q <= solver_k;
        end
        if (abort_here) begin
          cause_q <= abort_sums ? CAUSE_SATURATION : abort_guess ? CAUSE_RANGE : solver_cause;
          iteration_q <= abort_guess ? 3'd0 : fit_iteration_q;
          group_q <= abort_sums ? accum_group : 6'd0;
        end
        if (peaks_here) begin
          peak_count_q <= cfar_peak_count;
          detections_q <= cfar_detections;
          peak_bin_q <= peak_bin_kept;
          peak_y_q <= peak_y_kept;
        end
      end
    end

    assign channel[c] = channel_q;
    assign flags[c] = flags_q;
    assign scale[c] = scale_q;
    assign minimum[c] = minimum_q;
    assign a_min[c] = a_min_q;
    assign a_max[c] = a_max_q;
    assign k_min[c] = k_min_q;
    assign k_max[c] = k_max_q;
    assign floor[c] = floor_q;
    assign a[c] = a_q;
    assign k[c] = k_q;
    assign cause[c] = cause_q;
    assign iteration[c] = iteration_q;
    assign group[c] = group_q;
    assign peak_count[c] = peak_count_q;
    assign detections[c] = detections_q;
    assign peak_bin[c] = peak_bin_q;
    assign peak_y[c] = peak_y_q;
  end

  assign fit_a = a[active_q];
  assign fit_k = k[active_q];
  assign fit_a_min = a_min[active_q];
  assign fit_a_max = a_max[active_q];
  assign fit_k_min = k_min[active_q];
  assign fit_k_max = k_max[active_q];
  assign cfar_scale = scale[cfar_copy_q];
  assign cfar_min = minimum[cfar_copy_q];

  // results
  logic       sending_q;
  logic [1:0] beat_q;
  logic       armed_q;
  logic       start_send;

  // The grant is seen through the input register, so it may still read high
  // for a few cycles after res_last; armed_q waits for it to fall first.
  assign start_send = !sending_q && pending_q[send_copy_q] && res_ready && armed_q;
  assign sent = sending_q && beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use_q <= '0;
      pending_q <= '0;
      send_copy_q <= 1'b0;
      sending_q <= 1'b0;
      beat_q <= '0;
      armed_q <= 1'b1;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (take && take_copy_q == c[0]) begin
          in_use_q[c] <= 1'b1;
        end else if (sent && send_copy_q == c[0]) begin
          in_use_q[c] <= 1'b0;
        end
        if (cfar_done && cfar_copy_q == c[0]) begin
          pending_q[c] <= 1'b1;
        end else if (sent && send_copy_q == c[0]) begin
          pending_q[c] <= 1'b0;
        end
      end
      if (start_send) begin
        sending_q <= 1'b1;
        beat_q <= '0;
        armed_q <= 1'b0;
      end else if (sending_q) begin
        beat_q <= beat_q + 2'd1;
        if (sent) begin
          sending_q <= 1'b0;
          send_copy_q <= ~send_copy_q;
        end
      end else if (!res_ready) begin
        armed_q <= 1'b1;
      end
    end
  end

  // beats
  logic [63:0] beat [RESULT_BEATS];
  logic [1:0]  next_beat;
  assign next_beat = start_send ? 2'd0 : beat_q + 2'd1;

  always_comb begin
    beat[0] = '0;
    beat[0][7:0] = channel[send_copy_q];
    beat[0][9:8] = flags[send_copy_q];
    beat[0][11:10] = cause[send_copy_q];
    beat[0][14:12] = iteration[send_copy_q];
    beat[0][21:16] = group[send_copy_q];
    beat[0][26:24] = peak_count[send_copy_q];
    beat[0][55:32] = floor[send_copy_q];
    beat[1] = '0;
    beat[1][19:0] = a[send_copy_q];
    beat[1][47:32] = k[send_copy_q];
    beat[1][58:48] = detections[send_copy_q];
    beat[2] = {peak_y[send_copy_q][31:16], 6'd0, peak_bin[send_copy_q][19:10], peak_y[send_copy_q][15:0], 6'd0, peak_bin[send_copy_q][9:0]};
    beat[3] = {peak_y[send_copy_q][63:48], 6'd0, peak_bin[send_copy_q][39:30], peak_y[send_copy_q][47:32], 6'd0, peak_bin[send_copy_q][29:20]};
  end

  logic        res_valid_q;
  logic        res_last_q;
  logic        beat_clk;
  logic [63:0] res_data_q;
  logic        busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      res_valid_q <= start_send || (sending_q && !sent);
      res_last_q <= sending_q && beat_q == 2'd2;
      busy_q <= |in_use_q;
    end
  end

  vbs_clock_gate u_beat_gate (
    .clk(clk),
    .enable(start_send | sending_q),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      res_data_q <= '0;
    end else begin
      res_data_q <= start_send || (sending_q && !sent) ? beat[next_beat] : '0;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign res_last = res_last_q;
  assign busy = busy_q;

endmodule
