module vbs_ingest
  import vbs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         clear,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,

  input  logic [15:0]  buffer_free,
  output logic [15:0]  fill_start,
  output logic [15:0]  fill_done,
  output logic [7:0]   done_channel,
  output logic [1:0]   done_flags,
  output logic [15:0]  write_strobe,
  output logic [5:0]   write_addr_north,
  output logic [5:0]   write_addr_south,
  output logic [255:0] write_data_north,
  output logic [255:0] write_data_south,

  output logic [31:0]  hist_count,
  output logic [31:0]  short_count,
  output logic [31:0]  long_count,
  output logic         short_seen,
  output logic         long_seen
);

  typedef enum logic [1:0] {
    RECEIVE,
    DROP,
    PAD
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic         tready_q;
  logic         tready_next;
  logic [3:0]   pointer_q;
  logic [3:0]   pointer_next;
  logic [6:0]   beat_q;
  logic [7:0]   channel_q;
  logic [5:0]   pad_addr_q;
  logic         pad_half_q;
  logic [127:0] low_q;

  // buffer slots are indexed 2*tile + buffer
  logic [3:0]   slot;
  logic [3:0]   next_slot;
  logic [15:0]  slot_select;
  logic         free_now;
  logic         free_next;

  assign pointer_next = pointer_q + 4'd1;
  assign slot = {pointer_q[2:0], pointer_q[3]};
  assign next_slot = {pointer_next[2:0], pointer_next[3]};
  assign slot_select = 16'd1 << slot;
  assign free_now = buffer_free[slot];
  assign free_next = buffer_free[next_slot];

  // packet sequence
  logic accept;
  logic packet_start;
  logic last_beat;
  logic go_full;
  logic short_end;
  logic long_end;
  logic packet_end;

  assign accept = s_axis_tvalid & tready_q;
  assign last_beat = beat_q == 7'd127;
  assign packet_start = state_q == RECEIVE && beat_q == 7'd0 && accept;
  assign short_end = state_q == RECEIVE && accept && s_axis_tlast && !last_beat;
  assign long_end = state_q == DROP && accept && s_axis_tlast;
  assign packet_end = accept && s_axis_tlast;

  always_comb begin
    state_next = state_q;
    go_full = 1'b0;
    case (state_q)
      RECEIVE: begin
        if (accept && s_axis_tlast && last_beat) begin
          go_full = 1'b1;
        end else if (accept && s_axis_tlast) begin
          state_next = PAD;
        end else if (accept && last_beat) begin
          state_next = DROP;
        end
      end
      DROP: begin
        if (accept && s_axis_tlast) begin
          state_next = RECEIVE;
          go_full = 1'b1;
        end
      end
      default: begin
        if (pad_addr_q == 6'd63) begin
          state_next = RECEIVE;
          go_full = 1'b1;
        end
      end
    endcase
  end

  // a new packet waits for its own buffer to be free
  always_comb begin
    if (go_full) begin
      tready_next = free_next;
    end else if (state_next == PAD) begin
      tready_next = 1'b0;
    end else if (state_next == DROP) begin
      tready_next = 1'b1;
    end else if (beat_q == 7'd0 && !accept) begin
      tready_next = free_now;
    end else begin
      tready_next = 1'b1;
    end
  end

  // tready takes the earlier reset, to avoid accepting a beat that the unit reset then discards
  always_ff @(posedge clk) begin
    if (port_rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RECEIVE;
      pointer_q <= '0;
      beat_q <= '0;
      channel_q <= '0;
      pad_addr_q <= '0;
      pad_half_q <= 1'b0;
    end else begin
      state_q <= state_next;

      if (go_full) begin
        pointer_q <= pointer_next;
      end

      if (state_q == RECEIVE && accept) begin
        beat_q <= beat_q + 7'd1;
      end
      if (short_end) begin
        beat_q <= '0;
      end

      if (packet_start) begin
        channel_q <= s_axis_tuser;
      end

      if (short_end) begin
        pad_addr_q <= beat_q[6:1] + {5'd0, beat_q[0]};
        pad_half_q <= ~beat_q[0];
      end else if (state_q == PAD) begin
        pad_addr_q <= pad_addr_q + 6'd1;
        pad_half_q <= 1'b0;
      end
    end
  end

  // even beats
  logic low_enable;
  logic low_clk;

  assign low_enable = state_q == RECEIVE && accept && !beat_q[0];

  vbs_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_enable),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst) begin
      low_q <= '0;
    end else begin
      low_q <= s_axis_tdata;
    end
  end

  // word assembly
  logic         word_write;
  logic [5:0]   word_addr;
  logic [255:0] word_data;

  always_comb begin
    if (state_q == PAD) begin
      word_write = 1'b1;
      word_addr = pad_addr_q;
      word_data = {128'd0, pad_half_q ? low_q : 128'd0};
    end else begin
      word_write = state_q == RECEIVE && accept && beat_q[0];
      word_addr = beat_q[6:1];
      word_data = {s_axis_tdata, low_q};
    end
  end

  // write bus, one register set for each row of the band
  logic         north_enable;
  logic         south_enable;
  logic         north_clk;
  logic         south_clk;
  logic [255:0] data_north_q;
  logic [255:0] data_south_q;
  logic [5:0]   addr_north_q;
  logic [5:0]   addr_south_q;

  assign north_enable = word_write && !pointer_q[2];
  assign south_enable = word_write && pointer_q[2];

  vbs_clock_gate u_north_gate (
    .clk(clk),
    .enable(north_enable),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(north_clk)
  );

  vbs_clock_gate u_south_gate (
    .clk(clk),
    .enable(south_enable),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(south_clk)
  );

  always_ff @(posedge north_clk) begin
    if (rst) begin
      data_north_q <= '0;
      addr_north_q <= '0;
    end else begin
      data_north_q <= word_data;
      addr_north_q <= word_addr;
    end
  end

  always_ff @(posedge south_clk) begin
    if (rst) begin
      data_south_q <= '0;
      addr_south_q <= '0;
    end else begin
      data_south_q <= word_data;
      addr_south_q <= word_addr;
    end
  end

  // buffer events
  logic [15:0] strobe_q;
  logic [15:0] start_q;
  logic [15:0] done_q;
  logic [7:0]  done_channel_q;
  logic [1:0]  done_flags_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_q <= '0;
      start_q <= '0;
      done_q <= '0;
      done_channel_q <= '0;
      done_flags_q <= '0;
    end else begin
      strobe_q <= word_write ? slot_select : 16'd0;
      start_q <= packet_start ? slot_select : 16'd0;
      done_q <= go_full ? slot_select : 16'd0;
      if (go_full) begin
        done_channel_q <= channel_q;
        done_flags_q <= {state_q == DROP, state_q == PAD};
      end
    end
  end

  // packet counters
  logic packet_event_q;
  logic short_event_q;
  logic long_event_q;
  logic short_seen_q;
  logic long_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_event_q <= 1'b0;
      short_event_q <= 1'b0;
      long_event_q <= 1'b0;
      short_seen_q <= 1'b0;
      long_seen_q <= 1'b0;
    end else begin
      packet_event_q <= packet_end;
      short_event_q <= short_end;
      long_event_q <= long_end;
      short_seen_q <= short_event_q | (short_seen_q & ~clear);
      long_seen_q <= long_event_q | (long_seen_q & ~clear);
    end
  end

  vbs_counter u_hist_count (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .increment(packet_event_q),
    .count(hist_count)
  );

  vbs_counter u_short_count (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .increment(short_event_q),
    .count(short_count)
  );

  vbs_counter u_long_count (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .increment(long_event_q),
    .count(long_count)
  );

  assign s_axis_tready = tready_q;
  assign fill_start = start_q;
  assign fill_done = done_q;
  assign done_channel = done_channel_q;
  assign done_flags = done_flags_q;
  assign write_strobe = strobe_q;
  assign write_addr_north = addr_north_q;
  assign write_addr_south = addr_south_q;
  assign write_data_north = data_north_q;
  assign write_data_south = data_south_q;
  assign short_seen = short_seen_q;
  assign long_seen = long_seen_q;

endmodule
