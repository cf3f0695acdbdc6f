// Two chains of three scan flops. The clock gate in chain 1 has both enables tied
// low, so chain 1 traces as a good chain but its middle flop never shifts: the
// scan flush must pass chain 0 and fail chain 1 in the shift.
module scan_gated_case (core_clk, scan_en, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] scan_in;
  wire [1:0] scan_out;
  wire q0, q1, q2, q3, q4, q5;
  wire q0_buffered, q1_inverted, low, gated_clk;

  // chain 0, with a buffer and an inverter between its flops
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_L b0 (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0_buffered), .QN(q1));
  INVx1_ASAP7_75t_L i1 (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  BUFx2_ASAP7_75t_L b2 (.A(q2), .Y(scan_out[0]));

  // chain 1, its middle flop behind a closed clock gate
  TIELOx1_ASAP7_75t_L t0 (.L(low));
  ICGx1_ASAP7_75t_L g0 (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_L f4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  SDFHx1_ASAP7_75t_L f5 (.CLK(core_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_L b5 (.A(q5), .Y(scan_out[1]));
endmodule
