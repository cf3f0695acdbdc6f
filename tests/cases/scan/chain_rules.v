// Two chains that shift correctly but break the chain rules: chain 0 ends on the
// first stage of a reset synchronizer, and chain 1 mixes core_clk and cfg_clk.
// The scan flush must report both before any shift.
module scan_rules_case (core_clk, cfg_clk, scan_en, rst_n, scan_in, scan_out);
  input core_clk;
  input cfg_clk;
  input scan_en;
  input rst_n;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] scan_in;
  wire [1:0] scan_out;
  wire q0, meta, q2, q3;

  // chain 0, the synchronizer's second stage first and its first stage last
  SDFHx1_ASAP7_75t_L \u_core_reset_sync.rst_q_reg  (.CLK(core_clk), .D(meta), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L \u_core_reset_sync.meta_q_reg  (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q0), .QN(meta));
  BUFx2_ASAP7_75t_L b0 (.A(meta), .Y(scan_out[0]));

  // chain 1, one flop on each clock
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(cfg_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L b3 (.A(q3), .Y(scan_out[1]));
endmodule
