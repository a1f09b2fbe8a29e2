module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  // any word at each edge, held between edges
  (* anyseq *) wire [31:0] word;

  always @(posedge clk) begin
    rd_out <= word;
  end

endmodule
