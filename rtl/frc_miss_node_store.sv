module frc_miss_node_store (
  input  logic        clk,
  input  logic        clear,

  input  logic        write_valid,
  input  logic [7:0]  write_node,
  input  logic [31:0] write_word,

  input  logic        result_request,
  input  logic [7:0]  result_node,
  output logic        result_grant,
  input  logic        release_request,
  input  logic [7:0]  release_node,
  output logic        release_grant,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_read_d1,
  output logic [31:0] capture_word
);

  // decision writes come from a register and always win, so that a node is linked before any read can follow it
  assign result_grant = result_request && !write_valid;
  assign release_grant = release_request && !write_valid && !result_request;

  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;

  assign sram_ce = write_valid || result_request || release_request;

  always_comb begin
    if (write_valid) begin
      sram_addr = write_node;
    end else if (result_request) begin
      sram_addr = result_node;
    end else begin
      sram_addr = release_node;
    end
  end

  frc_sram #(.WORDS(256), .BITS(32)) u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (sram_ce),
    .we          (write_valid),
    .addr        (sram_addr),
    .wdata       (write_word),
    .rdata       (sram_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // capture
  logic read_d1;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_d1 <= 1'b0;
    end else begin
      read_d1 <= result_grant || release_grant;
    end
  end

  frc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_d1 || bist_read_d1),
    .test_enable(test_scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= sram_rdata;
  end

endmodule
