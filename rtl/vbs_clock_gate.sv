module vbs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  // the reset opens the gate so that gated registers still take it
  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
