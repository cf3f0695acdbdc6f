module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latch_q;

  // nonblocking, so that flops on the same edge see the old latch value
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latch_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & latch_q;

endmodule
