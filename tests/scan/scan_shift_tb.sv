`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SLICE
  localparam int CHAINS = 50;
`else
  localparam int CHAINS = 10;
`endif

  // every delay up to SEARCH cycles is tried, over at least COMPARED bits
  localparam int SEARCH = 1024;
  localparam int COMPARED = 256;
  localparam int CYCLES = SEARCH + COMPARED;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // shift mode, other inputs inactive
`ifdef SCAN_SLICE
  frc_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hdr_valid    (1'b0),
    .hdr_data     ('0),
    .hdr_ready    (),
    .vrd_valid    (),
    .vrd_data     (),
    .rel_valid    (),
    .rel_data     (),
    .rel_ready    (1'b0),
    .mis_valid    (),
    .mis_data     (),
    .mis_ready    (1'b0),
    .res_valid    (1'b0),
    .res_data     ('0),
    .res_ready    (),
    .test_mode    (1'b1),
    .test_scan_en (1'b1),
    .test_scan_in (scan_in),
    .test_scan_out(scan_out),
    .test_bist_en (1'b0),
    .test_bist_done(),
    .test_bist_fail()
  );
`else
  frc_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .lkp_valid    (1'b0),
    .lkp_raw      (1'b0),
    .lkp_set      ('0),
    .lkp_tuple    ('0),
    .lkp_way      ('0),
    .lkp_kind     (1'b0),
    .lkp_slice    ('0),
    .rsp_valid    (),
    .rsp_hit      (),
    .rsp_result   (),
    .rsp_class    (),
    .rsp_ecc_corr (),
    .rsp_ecc_uncorr(),
    .ins_valid    (1'b0),
    .ins_op       ('0),
    .ins_set      ('0),
    .ins_way      ('0),
    .ins_data     ('0),
    .ins_ready    (),
    .ins_wait     (),
    .clr_valid    (1'b0),
    .clr_set      ('0),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    ('0),
    .bist_pattern ('0),
    .bist_check   (1'b0),
    .bist_expect  ('0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .test_mode    (1'b1),
    .test_scan_en (1'b1),
    .test_scan_in (scan_in),
    .test_scan_out(scan_out)
  );
`endif

  always #2.5 clk = ~clk;

  // shift
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain][cycle] = scan_in[chain];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // The output of a chain of n flops equals the input of n cycles
    // before, inverted or not. An X anywhere in the compared bits fails
    // the comparison, so flops that never shifted cannot match.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      automatic bit inverted = 1'b0;
      for (int delay = 0; delay <= SEARCH && length < 0; delay++) begin
        automatic logic [CYCLES-1:0] compared = {CYCLES{1'b1}} << delay;
        automatic logic [CYCLES-1:0] expected = sent[chain] << delay;
        if (((seen[chain] ^ expected) & compared) === '0) begin
          length = delay;
        end else if (((seen[chain] ^ ~expected) & compared) === '0) begin
          length = delay;
          inverted = 1'b1;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d no match", chain);
      end else begin
        $display("SCAN chain %0d length %0d %s", chain, length, inverted ? "inverted" : "plain");
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
