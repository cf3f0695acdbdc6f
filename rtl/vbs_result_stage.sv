module vbs_result_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data
);

  logic        valid_q;
  logic        last_q;
  logic [63:0] data_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      last_q <= in_last;
    end
  end

  // beat data
  vbs_clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_q <= '0;
    end else begin
      data_q <= in_data;
    end
  end

  assign out_valid = valid_q;
  assign out_last = last_q;
  assign out_data = data_q;

endmodule
