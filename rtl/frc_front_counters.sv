module frc_front_counters (
  input  logic        clk,
  input  logic        reset_n,

  // events and clears of the acceptance stage, edge 1
  input  logic        lookup_accepted,
  input  logic        config_accepted,
  input  logic        accept_clear,

  // events and clears of the response stage, edge 8
  input  logic        ecc_corr,
  input  logic        ecc_uncorr,
  input  logic        response_clear,

  // events and clears of the verdict stage, edge 11
  input  logic        verdict_hit,
  input  logic        verdict_miss,
  input  logic        verdict_parked,
  input  logic        verdict_untracked,
  input  logic        verdict_clear,

  // miss handler events
  input  logic        ev_result,
  input  logic        ev_insert,
  input  logic        ev_reject,
  input  logic        ev_filter_drop,

  // reads, each at the stage where its group counts
  input  logic        accept_read,
  input  logic [3:0]  accept_index,
  output logic [31:0] accept_value,
  input  logic        response_read,
  input  logic [3:0]  response_index,
  output logic [31:0] response_value,
  input  logic        verdict_read,
  input  logic [3:0]  verdict_index,
  output logic [31:0] verdict_value
);

  localparam int COUNTERS = 12;

  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;

  // a clear packet clears each counter at the stage where that counter counts,
  // so that exactly the events of descriptors accepted before it are removed
  assign increment[0] = lookup_accepted;
  assign increment[1] = verdict_hit;
  assign increment[2] = verdict_miss;
  assign increment[3] = verdict_parked;
  assign increment[4] = verdict_untracked;
  assign increment[5] = ev_result;
  assign increment[6] = ev_insert;
  assign increment[7] = ev_reject;
  assign increment[8] = ev_filter_drop;
  assign increment[9] = ecc_corr;
  assign increment[10] = ecc_uncorr;
  assign increment[11] = config_accepted;

  assign clear[0] = accept_clear;
  assign clear[1] = verdict_clear;
  assign clear[2] = verdict_clear;
  assign clear[3] = verdict_clear;
  assign clear[4] = verdict_clear;
  assign clear[5] = accept_clear;
  assign clear[6] = accept_clear;
  assign clear[7] = accept_clear;
  assign clear[8] = accept_clear;
  assign clear[9] = response_clear;
  assign clear[10] = response_clear;
  assign clear[11] = accept_clear;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n || clear[index]) begin
        count[index] <= 32'd0;
      end else if (increment[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // each group is read in the cycle before its own count edge, so that a read
  // sees exactly the events of the descriptors accepted before it (and itself,
  // for CNT_CONFIG); result events are read with the acceptance group
  always_comb begin
    accept_value = 32'd0;
    if (accept_read) begin
      case (accept_index)
        4'd0: accept_value = count[0];
        4'd5: accept_value = count[5];
        4'd6: accept_value = count[6];
        4'd7: accept_value = count[7];
        4'd8: accept_value = count[8];
        4'd11: accept_value = count[11];
        default: ;
      endcase
    end
  end

  always_comb begin
    response_value = 32'd0;
    if (response_read) begin
      case (response_index)
        4'd9: response_value = count[9];
        4'd10: response_value = count[10];
        default: ;
      endcase
    end
  end

  always_comb begin
    verdict_value = 32'd0;
    if (verdict_read) begin
      case (verdict_index)
        4'd1: verdict_value = count[1];
        4'd2: verdict_value = count[2];
        4'd3: verdict_value = count[3];
        4'd4: verdict_value = count[4];
        default: ;
      endcase
    end
  end

endmodule
