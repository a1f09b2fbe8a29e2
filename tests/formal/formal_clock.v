module formal_clock (
  output reg clk
);

  // one clock edge for every solver step
  (* gclk *) reg step;

  initial clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

endmodule
