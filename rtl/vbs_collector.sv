module vbs_collector
  import vbs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,
  input  logic             clear,

  input  logic [7:0]       res_valid,
  input  logic [7:0]       res_last,
  input  logic [7:0][63:0] res_data,
  output logic [7:0]       res_ready,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,

  output logic [31:0]      result_count,
  output logic [31:0]      abort_count,
  output logic             abort_seen
);

  localparam int DEPTH = 8;

  // grant rotation
  logic [2:0]  turn_q;
  logic        granted_q;
  logic [7:0]  ready_q;
  logic [3:0]  count_q;
  logic        arrive;
  logic        arrive_last;
  logic [63:0] arrive_data;
  logic        room;

  assign arrive = granted_q && res_valid[turn_q];
  assign arrive_last = res_last[turn_q];
  assign arrive_data = res_data[turn_q];
  assign room = count_q <= 4'(DEPTH - RESULT_BEATS);

  // the grant drops for at least one cycle after each result
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
      granted_q <= 1'b0;
      ready_q <= '0;
    end else if (granted_q) begin
      if (arrive && arrive_last) begin
        granted_q <= 1'b0;
        ready_q <= '0;
        turn_q <= turn_q + 3'd1;
      end
    end else if (room) begin
      granted_q <= 1'b1;
      ready_q <= 8'd1 << turn_q;
    end
  end

  // beat queue
  logic [DEPTH-1:0][64:0] queue_q;
  logic [2:0]             write_ptr_q;
  logic [2:0]             read_ptr_q;
  logic                   queue_clk;
  logic                   pop;
  logic [64:0]            head;

  vbs_clock_gate u_queue_gate (
    .clk(clk),
    .enable(arrive),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue_q <= '0;
    end else begin
      queue_q[write_ptr_q] <= {arrive_last, arrive_data};
    end
  end

  assign head = queue_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (arrive) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, arrive} - {3'd0, pop};
    end
  end

  // skid buffer
  logic        out_valid_q;
  logic [64:0] out_q;
  logic        skid_valid_q;
  logic [64:0] skid_q;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign pop = count_q != 4'd0 && !skid_valid_q;
  assign out_free = !out_valid_q || m_axis_tready;
  assign out_load = out_free && (skid_valid_q || pop);
  assign skid_load = !out_free && pop;

  // tvalid takes the earlier reset and is low before the unit enters reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      skid_valid_q <= 1'b0;
    end else if (pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  vbs_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_q <= '0;
    end else begin
      out_q <= skid_valid_q ? skid_q : head;
    end
  end

  vbs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_q <= '0;
    end else begin
      skid_q <= head;
    end
  end

  // sent results
  logic sent;
  logic first_q;
  logic abort_q;
  logic result_event_q;
  logic abort_event_q;
  logic abort_seen_q;

  assign sent = out_valid_q && m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b1;
      abort_q <= 1'b0;
      result_event_q <= 1'b0;
      abort_event_q <= 1'b0;
      abort_seen_q <= 1'b0;
    end else begin
      if (sent) begin
        first_q <= out_q[64];
      end
      if (sent && first_q) begin
        abort_q <= out_q[11:10] != CAUSE_NONE;
      end
      result_event_q <= sent && out_q[64];
      abort_event_q <= sent && out_q[64] && abort_q;
      abort_seen_q <= abort_event_q | (abort_seen_q & ~clear);
    end
  end

  vbs_counter u_result_count (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .increment(result_event_q),
    .count(result_count)
  );

  vbs_counter u_abort_count (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .increment(abort_event_q),
    .count(abort_count)
  );

  assign res_ready = ready_q;
  assign m_axis_tdata = out_q[63:0];
  assign m_axis_tlast = out_q[64];
  assign m_axis_tvalid = out_valid_q;
  assign abort_seen = abort_seen_q;

endmodule
