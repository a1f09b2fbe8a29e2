module node_store_miter (
  input  logic        clear,
  input  logic        write_valid,
  input  logic [7:0]  write_node,
  input  logic [31:0] write_word,
  input  logic        result_request,
  input  logic [7:0]  result_node,
  input  logic        release_request,
  input  logic [7:0]  release_node,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_read_d1
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  typedef struct packed {
    logic        result_grant;
    logic        release_grant;
    logic [31:0] capture_word;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  frc_miss_node_store original (
    .clk, .clear, .write_valid, .write_node, .write_word, .result_request, .result_node,
    .result_grant  (original_out.result_grant),
    .release_request, .release_node,
    .release_grant (original_out.release_grant),
    .test_mode, .test_scan_en, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_wdata, .bist_read_d1,
    .capture_word  (original_out.capture_word)
  );

  frc_miss_node_store_mutant mutant (
    .clk, .clear, .write_valid, .write_node, .write_word, .result_request, .result_node,
    .result_grant  (mutant_out.result_grant),
    .release_request, .release_node,
    .release_grant (mutant_out.release_grant),
    .test_mode, .test_scan_en, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_wdata, .bist_read_d1,
    .capture_word  (mutant_out.capture_word)
  );

  // Both macros see the same inputs, which is asserted, so one free read word stands for both. It also covers
  // the undefined word after a cycle without a read.
  always_comb begin
    assert (mutant.u_sram.sram_ce == original.u_sram.sram_ce);
    assert (mutant.u_sram.sram_we == original.u_sram.sram_we);
    assert (mutant.u_sram.sram_addr == original.u_sram.sram_addr);
    assert (mutant.u_sram.sram_wdata == original.u_sram.sram_wdata);
    assume (mutant.u_sram.rdata == original.u_sram.rdata);
  end

  // both copies power up in one common state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant.read_d1 == original.read_d1);
      assume (mutant.capture_word == original.capture_word);
    end
  end

  // functional mode: scan shift opens every clock gate
  always_comb begin
    assume (!test_scan_en);
  end

  // the capture word is compared in every cycle, or only after a capture edge of the original
  logic captured = 1'b0;

  always_ff @(posedge clk) begin
    captured <= original.read_d1 || bist_read_d1;
  end

  always_comb begin
    assert (mutant_out.result_grant == original_out.result_grant);
    assert (mutant_out.release_grant == original_out.release_grant);
`ifdef CAPTURE_WINDOW
    assert (!captured || mutant_out.capture_word == original_out.capture_word);
`else
    assert (mutant_out.capture_word == original_out.capture_word);
`endif
  end

`ifdef REACH
  // the clock runs and the assumptions leave a path of several cycles
  logic [2:0] ticks = 3'd0;

  always_ff @(posedge clk) begin
    if (ticks != 3'd7) begin
      ticks <= ticks + 3'd1;
    end
  end

  always_comb begin
    cover (ticks == 3'd5 && captured && original.read_d1);
  end
`endif

endmodule
