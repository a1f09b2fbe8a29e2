module frc_miss_bist_compare
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_check,
  input  logic [1:0]   bist_expect,
  input  logic         bist_clear,
  output logic         read_d1,
  output logic         scan_read_d1,

  input  logic [127:0] pending_word,
  input  logic [31:0]  node_word,
  input  logic [31:0]  free_word,
  input  logic [31:0]  rare_word,
  input  logic [27:0]  scan_word,
  output logic [4:0]   bist_fail
);

  // check and expected data follow the read to the capture registers
  logic       check_d1;
  logic       check_d2;
  logic       scan_check_d1;
  logic       scan_check_d2;
  logic [1:0] expect_d1;
  logic [1:0] expect_d2;
  logic       in_scan_range;

  assign in_scan_range = bist_addr[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_d1 <= 1'b0;
      scan_read_d1 <= 1'b0;
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
      scan_check_d1 <= 1'b0;
      scan_check_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_en && bist_ce && !bist_we;
      scan_read_d1 <= bist_en && bist_ce && !bist_we && in_scan_range;
      check_d1 <= bist_en && bist_check;
      check_d2 <= check_d1;
      scan_check_d1 <= bist_en && bist_check && in_scan_range;
      scan_check_d2 <= scan_check_d1;
    end
    expect_d1 <= bist_expect;
    expect_d2 <= expect_d1;
  end

  // compare
  logic [127:0] expected;
  logic [4:0]   mismatch;

  assign expected = pattern_word(expect_d2);
  assign mismatch[0] = pending_word != expected;
  assign mismatch[1] = node_word != expected[31:0];
  assign mismatch[2] = free_word != expected[31:0];
  assign mismatch[3] = rare_word != expected[31:0];
  assign mismatch[4] = scan_word != expected[27:0];

  always_ff @(posedge clk) begin
    if (!reset_n || bist_clear) begin
      bist_fail <= '0;
    end else begin
      if (check_d2) begin
        bist_fail[3:0] <= bist_fail[3:0] | mismatch[3:0];
      end
      if (scan_check_d2) begin
        bist_fail[4] <= bist_fail[4] | mismatch[4];
      end
    end
  end

endmodule
