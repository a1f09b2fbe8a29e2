module frc_bank_tag_check (
  input  logic         clk,
  input  logic         test_scan_en,

  input  logic         check_enable,
  input  logic [127:0] tag_word,
  input  logic [63:0]  result_word,
  input  logic [103:0] tuple,

  output logic [7:0]   tag_syndrome,
  output logic [7:0]   result_syndrome,
  output logic [104:0] difference,
  output logic [7:0]   flow_class,
  output logic [6:0]   zero_bits,
  output logic [55:0]  result_data,

  input  logic         compare_enable,
  output logic         match,
  output logic         corrected,
  output logic         damaged,
  output logic [7:0]   match_tag_syndrome,
  output logic [7:0]   match_result_syndrome,
  output logic [7:0]   match_class,
  output logic [55:0]  match_result_data
);

  // syndromes and difference vector
  logic [7:0] tag_check;
  logic [7:0] result_check;

  frc_secded_encode #(.DATA_BITS(120)) u_tag_encode (
    .data (tag_word[127:8]),
    .check(tag_check)
  );

  frc_secded_encode #(.DATA_BITS(56)) u_result_encode (
    .data (result_word[63:8]),
    .check(result_check)
  );

  logic syndrome_clk;

  frc_clock_gate u_syndrome_gate (
    .clk        (clk),
    .enable     (check_enable),
    .test_enable(test_scan_en),
    .gated_clk  (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    tag_syndrome <= tag_word[7:0] ^ tag_check;
    result_syndrome <= result_word[7:0] ^ result_check;
    difference <= {tag_word[127:24] ^ tuple, ~tag_word[23]};
    flow_class <= tag_word[22:15];
    zero_bits <= tag_word[14:8];
    result_data <= result_word[63:8];
  end

  // corrected compare over tuple and valid
  logic [119:0] tag_mask;
  logic         tag_correctable;
  logic         tag_uncorrectable;
  logic [55:0]  result_mask;
  logic         result_correctable;
  logic         result_uncorrectable;
  logic [104:0] corrected_difference;

  frc_secded_decode #(.DATA_BITS(120)) u_tag_decode (
    .syndrome     (tag_syndrome),
    .data_mask    (tag_mask),
    .correctable  (tag_correctable),
    .uncorrectable(tag_uncorrectable)
  );

  frc_secded_decode #(.DATA_BITS(56)) u_result_decode (
    .syndrome     (result_syndrome),
    .data_mask    (result_mask),
    .correctable  (result_correctable),
    .uncorrectable(result_uncorrectable)
  );

  assign corrected_difference = difference ^ tag_mask[119:15];

  logic compare_clk;

  frc_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare_enable),
    .test_enable(test_scan_en),
    .gated_clk  (compare_clk)
  );

  assign match = corrected_difference == '0 && !tag_uncorrectable && !result_uncorrectable;
  assign corrected = tag_correctable || result_correctable;
  assign damaged = tag_uncorrectable || result_uncorrectable;

  always_ff @(posedge compare_clk) begin
    match_tag_syndrome <= tag_syndrome;
    match_result_syndrome <= result_syndrome;
    match_class <= flow_class;
    match_result_data <= result_data;
  end

endmodule
