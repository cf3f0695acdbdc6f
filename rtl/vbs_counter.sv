module vbs_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;

  // low_full_q marks a low half of all ones. The upper half then steps on
  // the same edge without a 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else if (clear) begin
      low_q <= {15'd0, increment};
      high_q <= '0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      low_q <= low_q + 16'd1;
      low_full_q <= low_q == 16'hFFFE;
      if (low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
