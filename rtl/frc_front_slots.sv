module frc_front_slots (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                bist_active,
  input  logic                ports_open,

  // cycle 0
  input  logic                desc_valid,
  input  logic                desc_config,
  input  logic [1:0]          hash_bank,
  input  logic [7:0]          hash_index,
  input  logic                raw_read,
  input  logic [1:0]          raw_read_bank,
  input  logic                config_error,

  // bank responses, registers of cycle 7
  input  logic [3:0]          rsp_valid,
  input  logic [3:0]          rsp_hit,
  input  logic [3:0][55:0]    rsp_result,
  input  logic [3:0][7:0]     rsp_class,
  input  logic [3:0]          rsp_ecc_corr,
  input  logic [3:0]          rsp_ecc_uncorr,

  // cycle 7, to the miss handler
  output logic                slot7_valid,
  output logic                slot7_lookup,
  output logic                slot7_hit,
  output logic [7:0]          slot7_index,

  // register access of cycle 9
  output logic                access_valid,
  output logic                access_error,
  output logic                lookup_counted,
  output logic                config_counted,
  output logic                ecc_corr,
  output logic                ecc_uncorr,
  input  logic [55:0]         access_data,
  input  logic                access_counter_read,
  input  logic [3:0]          access_counter_index,
  input  logic                access_clear,

  // cycle 10, to the verdict
  output logic                slot10_valid,
  output logic                slot10_lookup,
  output logic                slot10_error,
  output logic                slot10_counter_read,
  output logic [3:0]          slot10_counter_index,
  output logic                slot10_clear,
  output logic                slot10_hit,
  output logic [55:0]         slot10_result,
  output logic [7:0]          slot10_class
);

  // slot stages 1 to 10
  logic         slot_valid [1:10];
  logic         slot_lookup [1:10];
  logic         slot_raw [1:9];
  logic         slot_error [1:10];
  logic [1:0]   slot_bank [1:7];
  logic [1:0]   hit_bank;
  logic [7:0]   slot_index [1:7];
  logic         slot10_read;
  logic [3:0]   slot10_index;
  logic         slot10_clearing;
  logic         ecc_corr8;
  logic         ecc_corr9;
  logic         ecc_uncorr8;
  logic         ecc_uncorr9;

  // response stages 8 to 10
  logic         response_hit [8:10];
  logic [55:0]  response_result [8:10];
  logic [7:0]   response_class [8:10];

  logic         selected_hit;
  logic [55:0]  selected_result;
  logic [7:0]   selected_class;
  logic         selected_corr;
  logic         selected_uncorr;
  logic         bank_slot;

  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      for (int stage = 1; stage <= 10; stage++) begin
        slot_valid[stage] <= 1'b0;
      end
    end else begin
      slot_valid[1] <= desc_valid;
      for (int stage = 2; stage <= 10; stage++) begin
        slot_valid[stage] <= slot_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_lookup[1] <= !desc_config;
    slot_raw[1] <= desc_config && raw_read;
    slot_error[1] <= desc_config && config_error;
    slot_bank[1] <= raw_read ? raw_read_bank : hash_bank;
    slot_index[1] <= hash_index;

    for (int stage = 2; stage <= 10; stage++) begin
      slot_lookup[stage] <= slot_lookup[stage-1];
      slot_error[stage] <= slot_error[stage-1];
    end

    for (int stage = 2; stage <= 9; stage++) begin
      slot_raw[stage] <= slot_raw[stage-1];
    end

    for (int stage = 2; stage <= 7; stage++) begin
      slot_bank[stage] <= slot_bank[stage-1];
      slot_index[stage] <= slot_index[stage-1];
    end
  end

  // Configuration packets read and write the registers in cycle 9, where the counters of lookups, configuration
  // packets and ECC events also count, so that a read sees exactly the packets and events accepted before it.
  assign access_valid = slot_valid[9] && !slot_lookup[9];
  assign access_error = slot_error[9];
  assign lookup_counted = slot_valid[9] && slot_lookup[9];
  assign config_counted = slot_valid[8] && !slot_lookup[8];

  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      ecc_corr8 <= 1'b0;
      ecc_corr9 <= 1'b0;
      ecc_uncorr8 <= 1'b0;
      ecc_uncorr9 <= 1'b0;
    end else begin
      ecc_corr8 <= slot_valid[7] && slot_lookup[7] && selected_corr;
      ecc_corr9 <= ecc_corr8;
      ecc_uncorr8 <= slot_valid[7] && slot_lookup[7] && selected_uncorr;
      ecc_uncorr9 <= ecc_uncorr8;
    end
  end

  assign ecc_corr = ecc_corr9;
  assign ecc_uncorr = ecc_uncorr9;

  // the verdict counters are read and cleared one stage later, where they count
  always_ff @(posedge clk) begin
    slot10_read <= access_valid && !access_error && access_counter_read;
    slot10_index <= access_counter_index;
    slot10_clearing <= access_clear;
  end

  // bank response multiplexer, cycle 7
  // The hit has its own copy of the bank of cycle 7, because the wide result multiplexer loads slot_bank and the hit
  // goes on to the pending-table address in the miss handler.
  always_ff @(posedge clk) begin
    hit_bank <= slot_bank[6];
  end

  assign selected_hit = rsp_hit[hit_bank];
  assign selected_result = rsp_result[slot_bank[7]];
  assign selected_class = rsp_class[slot_bank[7]];
  assign selected_corr = rsp_ecc_corr[slot_bank[7]];
  assign selected_uncorr = rsp_ecc_uncorr[slot_bank[7]];
  assign bank_slot = slot_valid[7] && (slot_lookup[7] || slot_raw[7]);

  assign slot7_valid = slot_valid[7];
  assign slot7_lookup = slot_lookup[7];
  assign slot7_hit = selected_hit;
  assign slot7_index = slot_index[7];

  // response register of cycle 8, carried to cycle 10, where register reads take its place
  always_ff @(posedge clk) begin
    response_hit[8] <= slot_lookup[7] && selected_hit;
    response_result[8] <= selected_result;
    response_class[8] <= selected_class;

    response_hit[9] <= response_hit[8];
    response_result[9] <= response_result[8];
    response_class[9] <= response_class[8];

    response_hit[10] <= response_hit[9];
    response_result[10] <= slot_lookup[9] || slot_raw[9] ? response_result[9] : access_data;
    response_class[10] <= response_class[9];
  end

  assign slot10_valid = slot_valid[10];
  assign slot10_lookup = slot_lookup[10];
  assign slot10_error = slot_error[10];
  assign slot10_counter_read = slot10_read;
  assign slot10_counter_index = slot10_index;
  assign slot10_clear = slot10_clearing;
  assign slot10_hit = response_hit[10];
  assign slot10_result = response_result[10];
  assign slot10_class = response_class[10];

  // Banks still answer for a few cycles after BIST entry or reset, so the check is made only while the ports are
  // open, and only after the first reset.
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n && ports_open) begin
      assert (rsp_valid == (bank_slot ? 4'b0001 << slot_bank[7] : 4'b0000))
        else $error("bank responses %b do not match the slot of cycle 7", rsp_valid);
    end
  end
`endif

endmodule
