module frc_bank_repair #(
  parameter int WAYS = frc_pkg::WAYS
) (
  input  logic                    clk,
  input  logic                    test_scan_en,
  input  logic                    clear,

  input  logic                    check_valid,
  input  logic [7:0]              set,
  input  logic [103:0]            tuple,
  input  logic [WAYS-1:0][7:0]    tag_syndrome,
  input  logic [WAYS-1:0][7:0]    result_syndrome,
  input  logic [WAYS-1:0][104:0]  difference,
  input  logic [WAYS-1:0][7:0]    flow_class,
  input  logic [WAYS-1:0][6:0]    zero_bits,
  input  logic [WAYS-1:0][55:0]   result_data,

  output logic                    repair_valid,
  output logic [7:0]              repair_set,
  output logic [2:0]              repair_way,
  output logic [127:0]            repair_tag_word,
  output logic [63:0]             repair_result_word
);

  // only the first way with a nonzero syndrome is written back, and the next lookup finds the others
  logic [WAYS-1:0] error;
  logic [WAYS-1:0] first_error;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      error[w] = tag_syndrome[w] != 8'd0 || result_syndrome[w] != 8'd0;
    end
    for (int w = 0; w < WAYS; w++) begin
      first_error[w] = error[w];
      for (int lower = 0; lower < w; lower++) begin
        if (error[lower]) begin
          first_error[w] = 1'b0;
        end
      end
    end
  end

  logic [2:0]   select_way;
  logic [119:0] select_tag_data;
  logic [55:0]  select_result_data;
  logic [7:0]   select_tag_syndrome;
  logic [7:0]   select_result_syndrome;

  always_comb begin
    select_way = '0;
    select_tag_data = '0;
    select_result_data = '0;
    select_tag_syndrome = '0;
    select_result_syndrome = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (first_error[w]) begin
        select_way |= 3'(w);
        select_tag_data |= {difference[w][104:1] ^ tuple, ~difference[w][0], flow_class[w], zero_bits[w]};
        select_result_data |= result_data[w];
        select_tag_syndrome |= tag_syndrome[w];
        select_result_syndrome |= result_syndrome[w];
      end
    end
  end

  // stored word of the damaged way
  logic         pending;
  logic [7:0]   pending_set;
  logic [2:0]   pending_way;
  logic [119:0] pending_tag_data;
  logic [55:0]  pending_result_data;
  logic [7:0]   pending_tag_syndrome;
  logic [7:0]   pending_result_syndrome;
  logic         capture;
  logic         pending_clk;

  assign capture = check_valid && |error;

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
    end else begin
      pending <= capture;
    end
  end

  frc_clock_gate u_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= set;
    pending_way <= select_way;
    pending_tag_data <= select_tag_data;
    pending_result_data <= select_result_data;
    pending_tag_syndrome <= select_tag_syndrome;
    pending_result_syndrome <= select_result_syndrome;
  end

  // corrected and encoded again, or cleared
  logic [119:0] tag_mask;
  logic         tag_correctable;
  logic         tag_uncorrectable;
  logic [55:0]  result_mask;
  logic         result_correctable;
  logic         result_uncorrectable;
  logic [119:0] tag_data;
  logic [55:0]  result_data_fixed;
  logic [7:0]   tag_check;
  logic [7:0]   result_check;

  frc_secded_decode #(.DATA_BITS(120)) u_tag_decode (
    .syndrome     (pending_tag_syndrome),
    .data_mask    (tag_mask),
    .correctable  (tag_correctable),
    .uncorrectable(tag_uncorrectable)
  );

  frc_secded_decode #(.DATA_BITS(56)) u_result_decode (
    .syndrome     (pending_result_syndrome),
    .data_mask    (result_mask),
    .correctable  (result_correctable),
    .uncorrectable(result_uncorrectable)
  );

  assign tag_data = pending_tag_data ^ tag_mask;
  assign result_data_fixed = pending_result_data ^ result_mask;

  frc_secded_encode #(.DATA_BITS(120)) u_tag_encode (
    .data (tag_data),
    .check(tag_check)
  );

  frc_secded_encode #(.DATA_BITS(56)) u_result_encode (
    .data (result_data_fixed),
    .check(result_check)
  );

  assign repair_valid = pending;
  assign repair_set = pending_set;
  assign repair_way = pending_way;

  always_comb begin
    if (tag_uncorrectable || result_uncorrectable) begin
      repair_tag_word = '0;
      repair_result_word = '0;
    end else begin
      repair_tag_word = {tag_data, tag_check};
      repair_result_word = {result_data_fixed, result_check};
    end
  end

endmodule
