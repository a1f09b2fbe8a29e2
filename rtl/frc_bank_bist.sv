module frc_bank_bist #(
  parameter int WAYS = frc_pkg::WAYS
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   check,
  input  logic [1:0]             expected,
  input  logic [WAYS-1:0][127:0] tag_words,
  input  logic [WAYS-1:0][63:0]  result_words,
  input  logic                   fail_clear,

  output logic [2*WAYS-1:0]      fail
);

  logic [127:0]       pattern;
  logic [2*WAYS-1:0]  mismatch;

  assign pattern = frc_pkg::pattern_word(expected);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      mismatch[w] = tag_words[w] != pattern;
      mismatch[WAYS+w] = result_words[w] != pattern[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || fail_clear) begin
      fail <= '0;
    end else if (check) begin
      fail <= fail | mismatch;
    end
  end

endmodule
