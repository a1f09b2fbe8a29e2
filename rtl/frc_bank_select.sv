module frc_bank_select #(
  parameter int WAYS = frc_pkg::WAYS
) (
  input  logic                  clk,
  input  logic                  test_scan_en,
  input  logic                  clear,

  input  logic                  valid,
  input  logic                  raw,
  input  logic                  hit,
  input  logic                  from_queue,
  input  logic [55:0]           direct_result,
  input  logic [7:0]            direct_class,
  input  logic                  ecc_corr,
  input  logic                  ecc_uncorr,
  input  logic [WAYS-1:0]       match,
  input  logic [WAYS-1:0][7:0]  tag_syndrome,
  input  logic [WAYS-1:0][7:0]  result_syndrome,
  input  logic [WAYS-1:0][7:0]  flow_class,
  input  logic [WAYS-1:0][55:0] result_data,

  output logic                  rsp_valid,
  output logic                  rsp_hit,
  output logic [55:0]           rsp_result,
  output logic [7:0]            rsp_class,
  output logic                  rsp_ecc_corr,
  output logic                  rsp_ecc_uncorr
);

  // way select
  logic [7:0]  way_tag_syndrome;
  logic [7:0]  way_result_syndrome;
  logic [7:0]  way_class;
  logic [55:0] way_result;

  always_comb begin
    way_tag_syndrome = '0;
    way_result_syndrome = '0;
    way_class = '0;
    way_result = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (match[w]) begin
        way_tag_syndrome |= tag_syndrome[w];
        way_result_syndrome |= result_syndrome[w];
        way_class |= flow_class[w];
        way_result |= result_data[w];
      end
    end
  end

  // correction of class and result
  logic [119:0] tag_mask;
  logic [55:0]  result_mask;
  logic         tag_correctable;
  logic         tag_uncorrectable;
  logic         result_correctable;
  logic         result_uncorrectable;

  frc_secded_decode #(.DATA_BITS(120)) u_tag_decode (
    .syndrome     (way_tag_syndrome),
    .data_mask    (tag_mask),
    .correctable  (tag_correctable),
    .uncorrectable(tag_uncorrectable)
  );

  frc_secded_decode #(.DATA_BITS(56)) u_result_decode (
    .syndrome     (way_result_syndrome),
    .data_mask    (result_mask),
    .correctable  (result_correctable),
    .uncorrectable(result_uncorrectable)
  );

  logic [55:0] result_next;
  logic [7:0]  class_next;

  always_comb begin
    if (raw || from_queue) begin
      result_next = direct_result;
      class_next = direct_class;
    end else begin
      result_next = way_result ^ result_mask;
      class_next = way_class ^ tag_mask[14:7];
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    if (clear) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_ecc_corr <= 1'b0;
      rsp_ecc_uncorr <= 1'b0;
    end else begin
      rsp_valid <= valid;
      rsp_hit <= valid && !raw && hit;
      rsp_ecc_corr <= valid && !raw && ecc_corr;
      rsp_ecc_uncorr <= valid && !raw && ecc_uncorr;
    end
  end

  logic response_clk;

  frc_clock_gate u_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(test_scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_result <= result_next;
    rsp_class <= class_next;
  end

endmodule
