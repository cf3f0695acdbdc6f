module vbs_feeder
  import vbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [1:0]              write_strobe,
  input  logic [5:0]              write_addr,
  input  logic [1:0]              fill_start,
  input  logic [1:0]              fill_done,
  input  logic [7:0]              done_channel,
  input  logic [1:0]              done_flags,
  output logic [1:0]              buffer_free,

  output logic [1:0]              sram_ce,
  output logic [1:0]              sram_we,
  output logic [5:0]              sram_addr_0,
  output logic [5:0]              sram_addr_1,
  input  logic [255:0]            sram_rdata_0,
  input  logic [255:0]            sram_rdata_1,

  output logic                    fd_ready,
  output logic [7:0]              fd_channel,
  output logic [1:0]              fd_flags,
  output logic                    fd_valid,
  output logic [16*LANES-1:0]     fd_data,
  input  logic                    fd_take,
  input  logic                    fd_req,
  input  logic                    fd_near,
  input  logic                    fd_release
);

  localparam int LANE_W = BIN_W * LANES;
  localparam int STEPS = WORD_W / LANE_W;
  localparam int PAIRS = BINS / LANES;
  localparam int NEAR_PAIRS = NEAR_BINS / LANES;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    READING
  } state_t;

  // tile requests
  logic take_q;
  logic req_q;
  logic near_q;
  logic release_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
      req_q <= 1'b0;
      near_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      take_q <= fd_take;
      req_q <= fd_req;
      near_q <= fd_near;
      release_q <= fd_release;
    end
  end

  // buffer states
  state_t [1:0]      state_q;
  logic [1:0][7:0]   channel_q;
  logic [1:0][1:0]   flags_q;
  logic [1:0]        free_q;
  logic              next_q;
  logic              reading_q;
  logic              take_now;

  assign take_now = take_q && state_q[next_q] == FULL;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= {FREE, FREE};
      channel_q <= '0;
      flags_q <= '0;
      free_q <= 2'b11;
      next_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (state_q[b])
          FREE: begin
            if (fill_start[b]) begin
              state_q[b] <= FILLING;
            end
          end
          FILLING: begin
            if (fill_done[b]) begin
              state_q[b] <= FULL;
              channel_q[b] <= done_channel;
              flags_q[b] <= done_flags;
            end
          end
          FULL: begin
            if (take_now && next_q == b[0]) begin
              state_q[b] <= READING;
            end
          end
          default: begin
            if (release_q) begin
              state_q[b] <= FREE;
            end
          end
        endcase
        free_q[b] <= (state_q[b] == FREE && !fill_start[b]) || (state_q[b] == READING && release_q);
      end
      if (take_now) begin
        next_q <= ~next_q;
        reading_q <= next_q;
      end
    end
  end

  // offer of the next buffer
  logic       ready_q;
  logic [7:0] offer_channel_q;
  logic [1:0] offer_flags_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      offer_channel_q <= '0;
      offer_flags_q <= '0;
    end else begin
      ready_q <= state_q[next_q] == FULL && !take_q;
      offer_channel_q <= channel_q[next_q];
      offer_flags_q <= flags_q[next_q];
    end
  end

  // pass reads
  logic                   pass_enable;
  logic                   pass_clk;
  logic                   read_ce_q;
  logic                   prime_q;
  logic                   valid_q;
  logic                   near_pass_q;
  logic [8:0]             pair_q;
  logic [5:0]             read_addr_q;
  logic [STEPS-1:0]       select_0_q;
  logic [STEPS-1:0]       select_1_q;
  logic                   pass_end;

  assign pass_enable = req_q | read_ce_q;
  assign pass_end = near_pass_q ? pair_q == 9'(NEAR_PAIRS - 1) : pair_q == 9'(PAIRS - 1);

  vbs_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_enable),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(pass_clk)
  );

  // the next word's address is presented one cycle before the select wraps
  // and ce stays high for the whole pass. The data never relies on the SRAM
  // holding its output between reads.
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      read_ce_q <= 1'b0;
      prime_q <= 1'b0;
      valid_q <= 1'b0;
      near_pass_q <= 1'b0;
      pair_q <= '0;
      read_addr_q <= '0;
      select_0_q <= '0;
      select_1_q <= '0;
    end else if (req_q) begin
      read_ce_q <= 1'b1;
      prime_q <= 1'b1;
      valid_q <= 1'b0;
      near_pass_q <= near_q;
      pair_q <= '0;
      read_addr_q <= '0;
      select_0_q <= '0;
      select_1_q <= '0;
    end else if (prime_q) begin
      prime_q <= 1'b0;
      valid_q <= 1'b1;
      select_0_q <= {{(STEPS-1){1'b0}}, !reading_q};
      select_1_q <= {{(STEPS-1){1'b0}}, reading_q};
    end else if (valid_q) begin
      pair_q <= pair_q + 9'd1;
      select_0_q <= {select_0_q[STEPS-2:0], select_0_q[STEPS-1]};
      select_1_q <= {select_1_q[STEPS-2:0], select_1_q[STEPS-1]};
      if (pair_q[2:0] == 3'(STEPS - 2)) begin
        read_addr_q <= read_addr_q + 6'd1;
      end
      if (pass_end) begin
        read_ce_q <= 1'b0;
        valid_q <= 1'b0;
        select_0_q <= '0;
        select_1_q <= '0;
      end
    end
  end

  // port select
  logic [1:0] write_enable;
  logic [1:0] reading;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reading[b] = state_q[b] == READING;
      write_enable[b] = write_strobe[b] && state_q[b] == FILLING;
      sram_ce[b] = write_enable[b] || (reading[b] && read_ce_q);
      sram_we[b] = write_enable[b];
    end
  end

  assign sram_addr_0 = reading[0] ? read_addr_q : write_addr;
  assign sram_addr_1 = reading[1] ? read_addr_q : write_addr;

  // 256 to 32 select
  logic [LANE_W-1:0] data;

  always_comb begin
    data = '0;
    for (int s = 0; s < STEPS; s++) begin
      data = data | ({LANE_W{select_0_q[s]}} & sram_rdata_0[LANE_W*s +: LANE_W]);
      data = data | ({LANE_W{select_1_q[s]}} & sram_rdata_1[LANE_W*s +: LANE_W]);
    end
  end

  assign buffer_free = free_q;
  assign fd_ready = ready_q;
  assign fd_channel = offer_channel_q;
  assign fd_flags = offer_flags_q;
  assign fd_valid = valid_q;
  assign fd_data = data;

endmodule
