module frc_front_counters (
  input  logic        clk,
  input  logic        reset_n,

  // events and clear of the access stage, edge 10
  input  logic        lookup_counted,
  input  logic        config_counted,
  input  logic        ecc_corr,
  input  logic        ecc_uncorr,
  input  logic        access_clear,

  // events and clear of the verdict stage, edge 11
  input  logic        verdict_hit,
  input  logic        verdict_miss,
  input  logic        verdict_parked,
  input  logic        verdict_untracked,
  input  logic        verdict_clear,

  // miss handler events
  input  logic        ev_result,
  input  logic        ev_insert,
  input  logic        ev_reject,
  input  logic        ev_duplicate,
  input  logic        ev_filter_drop,

  // reads, each in the cycle before its group counts
  input  logic        access_read,
  input  logic [3:0]  access_index,
  output logic [31:0] access_value,
  input  logic        verdict_read,
  input  logic [3:0]  verdict_index,
  output logic [31:0] verdict_value
);

  localparam int COUNTERS = 13;

  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;

  assign increment[0] = lookup_counted;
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
  assign increment[11] = config_counted;
  assign increment[12] = ev_duplicate;

  // A clear packet clears each counter at the stage where that counter counts, so that exactly the events of
  // descriptors accepted before it are removed.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_clear
    if (index >= 1 && index <= 4) begin : g_verdict
      assign clear[index] = verdict_clear;
    end else begin : g_access
      assign clear[index] = access_clear;
    end
  end

  // CNT_CONFIG counts one stage ahead of its clear, so an increment at the clear's edge is the next packet's and is
  // kept. Every other counter counts at the stage of its clear, where an increment is the clearing packet's own.
  logic [COUNTERS-1:0] kept;

  assign kept = increment & (COUNTERS'(1) << 11);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[index] <= 32'd0;
      end else if (clear[index]) begin
        count[index] <= {31'd0, kept[index]};
      end else if (increment[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // CNT_CONFIG counts at edge 9, so that a read sees its own packet
  always_comb begin
    access_value = 32'd0;
    if (access_read) begin
      case (access_index)
        4'd0: access_value = count[0];
        4'd5: access_value = count[5];
        4'd6: access_value = count[6];
        4'd7: access_value = count[7];
        4'd8: access_value = count[8];
        4'd9: access_value = count[9];
        4'd10: access_value = count[10];
        4'd11: access_value = count[11];
        4'd12: access_value = count[12];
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
