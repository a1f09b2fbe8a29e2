module frc_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 test_scan_en,

  // functional port
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata,

  // BIST port
  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]      bist_wdata
);

  localparam int OBSERVE_BITS = (BITS < 16) ? BITS : 16;

  logic                 sram_ce;
  logic                 sram_we;
  logic [ADDR_BITS-1:0] sram_addr;
  logic [BITS-1:0]      sram_wdata;

  // BIST input multiplexers
  assign sram_ce = bist_en ? bist_ce : ce;
  assign sram_we = bist_en ? bist_we : we;
  assign sram_addr = bist_en ? bist_addr : addr;
  assign sram_wdata = bist_en ? bist_wdata : wdata;

  // macro
  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk    (clk),
      .ce_in  (sram_ce),
      .we_in  (sram_we),
      .addr_in(sram_addr),
      .wd_in  (sram_wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (sram_ce),
      .we_in  (sram_we),
      .addr_in(sram_addr),
      .wd_in  (sram_wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk    (clk),
      .ce_in  (sram_ce),
      .we_in  (sram_we),
      .addr_in(sram_addr),
      .wd_in  (sram_wdata),
      .rd_out (rdata)
    );
  end else begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk    (clk),
      .ce_in  (sram_ce),
      .we_in  (sram_we),
      .addr_in(sram_addr),
      .wd_in  (sram_wdata),
      .rd_out (rdata)
    );
  end

  // scan observation of the macro inputs
  logic                    observe_clk;
  logic                    observe_ce;
  logic                    observe_we;
  logic [ADDR_BITS-1:0]    observe_addr;
  logic [OBSERVE_BITS-1:0] observe_wdata;
  logic [OBSERVE_BITS-1:0] folded_wdata;

  always_comb begin
    folded_wdata = '0;
    for (int i = 0; i < BITS; i++) begin
      folded_wdata[i % OBSERVE_BITS] ^= sram_wdata[i];
    end
  end

  frc_clock_gate u_observe_gate (
    .clk        (clk),
    .enable     (test_mode),
    .test_enable(test_scan_en),
    .gated_clk  (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe_ce <= sram_ce;
    observe_we <= sram_we;
    observe_addr <= sram_addr;
    observe_wdata <= folded_wdata;
  end

endmodule
