module frc_front_verdict
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ports_open,

  input  logic        slot10_valid,
  input  logic        slot10_lookup,
  input  logic        slot10_error,
  input  logic        slot10_counter_read,
  input  logic        slot10_clear,
  input  logic        slot10_hit,
  input  logic [55:0] slot10_result,
  input  logic [7:0]  slot10_class,
  input  logic [31:0] counter_value,
  output logic        counter_read,

  // registers of cycle 10 in the miss handler
  input  logic        dec_valid,
  input  logic [7:0]  dec_code,
  input  logic [23:0] dec_handle,

  output logic        verdict_hit,
  output logic        verdict_miss,
  output logic        verdict_parked,
  output logic        verdict_untracked,
  output logic        verdict_clear,

  output logic        vrd_valid,
  output logic [95:0] vrd_data
);

  logic        lookup_miss;
  logic [7:0]  code;
  logic [55:0] result;
  logic [7:0]  class_value;

  assign lookup_miss = slot10_valid && slot10_lookup && !slot10_hit;

  always_comb begin
    if (!slot10_lookup) begin
      code = slot10_error ? CODE_CONFIG_ERROR : CODE_CONFIG;
    end else if (slot10_hit) begin
      code = CODE_HIT;
    end else begin
      code = dec_code;
    end
  end

  always_comb begin
    result = 56'd0;
    if (slot10_lookup && slot10_hit) begin
      result = slot10_result;
    end else if (!slot10_lookup && !slot10_error) begin
      result = slot10_result | {24'd0, counter_value};
    end
  end

  assign counter_read = slot10_valid && slot10_counter_read;

  assign class_value = slot10_lookup && slot10_hit ? slot10_class : 8'd0;

  assign verdict_hit = slot10_valid && slot10_lookup && slot10_hit;
  assign verdict_miss = lookup_miss && dec_code == CODE_MISS;
  assign verdict_parked = lookup_miss && dec_code == CODE_PARKED;
  assign verdict_untracked = lookup_miss && dec_code == CODE_UNTRACKED;
  assign verdict_clear = slot10_valid && slot10_clear;

  // verdict register of cycle 11
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= slot10_valid;
    end
  end

  always_ff @(posedge clk) begin
    vrd_data <= {dec_handle, result, class_value, code};
  end

  // checks, from the first reset on
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n && ports_open) begin
      assert (dec_valid == lookup_miss) else $error("lookup miss %b without a matching decision %b", lookup_miss, dec_valid);
      if (lookup_miss) begin
        assert (dec_code inside {CODE_MISS, CODE_PARKED, CODE_UNTRACKED}) else $error("decision code %h", dec_code);
      end
    end
  end
`endif

endmodule
