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
  input  logic                counter_read,
  input  logic [3:0]          counter_index,
  input  logic                counter_clear,
  input  logic [55:0]         read_data,

  // counter reads of cycles 1 and 7
  output logic                accept_read,
  output logic [3:0]          accept_index,
  input  logic [31:0]         accept_value,
  output logic                response_read,
  output logic [3:0]          response_index,
  input  logic [31:0]         response_value,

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
  output logic                ecc_corr,
  output logic                ecc_uncorr,
  output logic                response_clear,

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
  logic         slot_raw [1:7];
  logic         slot_error [1:10];
  logic         slot_counter_read [1:10];
  logic [3:0]   slot_counter_index [1:10];
  logic         slot_clear [1:10];
  logic [1:0]   slot_bank [1:7];
  logic [1:0]   hit_bank;
  logic [7:0]   slot_index [1:7];
  logic [55:0]  slot_data [1:7];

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

  // configuration read data, with counter values merged in at their read stage
  always_ff @(posedge clk) begin
    slot_lookup[1] <= !desc_config;
    slot_raw[1] <= desc_config && raw_read;
    slot_error[1] <= desc_config && config_error;
    slot_counter_read[1] <= desc_config && counter_read;
    slot_counter_index[1] <= counter_index;
    slot_clear[1] <= desc_config && counter_clear;
    slot_bank[1] <= raw_read ? raw_read_bank : hash_bank;
    slot_index[1] <= hash_index;
    slot_data[1] <= read_data;

    for (int stage = 2; stage <= 10; stage++) begin
      slot_lookup[stage] <= slot_lookup[stage-1];
      slot_error[stage] <= slot_error[stage-1];
      slot_counter_read[stage] <= slot_counter_read[stage-1];
      slot_counter_index[stage] <= slot_counter_index[stage-1];
      slot_clear[stage] <= slot_clear[stage-1];
    end

    slot_data[2] <= slot_data[1] | {24'd0, accept_value};
    for (int stage = 3; stage <= 7; stage++) begin
      slot_data[stage] <= slot_data[stage-1];
    end

    for (int stage = 2; stage <= 7; stage++) begin
      slot_raw[stage] <= slot_raw[stage-1];
      slot_bank[stage] <= slot_bank[stage-1];
      slot_index[stage] <= slot_index[stage-1];
    end
  end

  assign accept_read = slot_valid[1] && slot_counter_read[1];
  assign accept_index = slot_counter_index[1];
  assign response_read = slot_valid[7] && slot_counter_read[7];
  assign response_index = slot_counter_index[7];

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

  assign ecc_corr = slot_valid[7] && slot_lookup[7] && selected_corr;
  assign ecc_uncorr = slot_valid[7] && slot_lookup[7] && selected_uncorr;
  assign response_clear = slot_valid[7] && slot_clear[7];

  // response register of cycle 8, carried to cycle 10
  always_ff @(posedge clk) begin
    response_hit[8] <= slot_lookup[7] && selected_hit;
    response_result[8] <= slot_lookup[7] || slot_raw[7] ? selected_result : slot_data[7] | {24'd0, response_value};
    response_class[8] <= selected_class;

    for (int stage = 9; stage <= 10; stage++) begin
      response_hit[stage] <= response_hit[stage-1];
      response_result[stage] <= response_result[stage-1];
      response_class[stage] <= response_class[stage-1];
    end
  end

  assign slot10_valid = slot_valid[10];
  assign slot10_lookup = slot_lookup[10];
  assign slot10_error = slot_error[10];
  assign slot10_counter_read = slot_counter_read[10];
  assign slot10_counter_index = slot_counter_index[10];
  assign slot10_clear = slot_clear[10];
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
