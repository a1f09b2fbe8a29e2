module fakeram_fault #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] stored;
  logic            faulty = 1'b0;
  string           path = $sformatf("%m");
  string           target;
  int              writes = 0;

  // the fault goes into every instance whose path contains +sram_fault
  initial begin
    if ($value$plusargs("sram_fault=%s", target) && target.len() > 0) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          faulty = 1'b1;
        end
      end
    end
    if (faulty) begin
      $display("fault planted: data bits 0 and 1 shorted in %s", path);
    end
  end

  final begin
    if (faulty) begin
      $display("fault writes: %0d in %s", writes, path);
    end
  end

  // a shorted pair stores the AND of its two bits
  always_comb begin
    stored = wd_in;
    if (faulty) begin
      stored[1:0] = {2{wd_in[1] & wd_in[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stored;
        writes <= writes + 1;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  fakeram_fault #(.WORDS(256), .BITS(128)) u_cells (.*);

endmodule

module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  fakeram_fault #(.WORDS(256), .BITS(64)) u_cells (.*);

endmodule

module fakeram7_256x32 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [31:0]    wd_in,
  output logic [31:0]    rd_out
);

  fakeram_fault #(.WORDS(256), .BITS(32)) u_cells (.*);

endmodule

module fakeram7_64x28 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [27:0]    wd_in,
  output logic [27:0]    rd_out
);

  fakeram_fault #(.WORDS(64), .BITS(28)) u_cells (.*);

endmodule
