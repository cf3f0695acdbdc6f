module vbs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta_q;
  logic rst_q;

  // both edges synchronous: no asynchronous clear, so both flops scan
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    rst_q <= ~meta_q;
  end

  assign rst = rst_q;

endmodule
