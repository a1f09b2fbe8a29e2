module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The cell's latch is stored here on the solver step instead. As a latch it forms a structural loop through a
  // gated register's enable, which the model checker cannot take. The value seen at the rising edge is the same.
  (* gclk *) reg step;
  reg enable_latched;

  always @(posedge step) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
