module frc_miss_decision
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         ports_open,
  input  logic         test_scan_en,

  input  logic         slot7_valid,
  input  logic         slot7_lookup,
  input  logic         slot7_hit,
  input  logic [7:0]   slot7_index,
  input  logic [103:0] slot7_tuple,
  input  logic [23:0]  slot7_handle,
  output logic         miss_read,

  input  logic         read_is_miss,
  input  logic [127:0] read_word,
  input  logic         read_entry_valid,
  input  logic         closing_hit,
  input  logic         closing_young,
  input  logic [7:0]   pool_node0,
  input  logic [7:0]   pool_node1,

  output logic         decide,
  output logic         decide_miss,
  output logic         allocate,
  output logic         park,
  output logic         send,
  output logic [1:0]   pop_count,
  output logic [7:0]   decide_index,
  output logic [103:0] decide_tuple,
  output logic [23:0]  decide_handle,
  output logic [127:0] pending_word,
  output logic [7:0]   park_node,

  output logic         node_write_valid,
  output logic [7:0]   node_write_node,
  output logic [31:0]  node_write_word,

  output logic         dec_valid,
  output logic [7:0]   dec_code
);

  // slot pipeline, cycles 8 and 9
  logic         slot_present;
  logic         slot8_present;
  logic         slot8_miss;
  logic [7:0]   slot8_index;
  logic [103:0] slot8_tuple;
  logic [23:0]  slot8_handle;
  logic         slot9_present;
  logic         slot9_miss;
  logic [7:0]   slot9_index;
  logic [103:0] slot9_tuple;
  logic [23:0]  slot9_handle;
  logic         slot8_clk;
  logic         slot9_clk;

  // the slot7 inputs arrive late, so only the read enable and address are formed from them
  logic slot_enable;

  always_ff @(posedge clk) begin
    slot_enable <= ports_open && !clear;
  end

  assign slot_present = slot7_valid && slot_enable;
  assign miss_read = slot_present && slot7_lookup && !slot7_hit;

  frc_clock_gate u_slot8_gate (
    .clk        (clk),
    .enable     (miss_read),
    .test_enable(test_scan_en),
    .gated_clk  (slot8_clk)
  );

  frc_clock_gate u_slot9_gate (
    .clk        (clk),
    .enable     (slot8_miss),
    .test_enable(test_scan_en),
    .gated_clk  (slot9_clk)
  );

  always_ff @(posedge slot8_clk) begin
    slot8_index <= slot7_index;
    slot8_tuple <= slot7_tuple;
    slot8_handle <= slot7_handle;
  end

  always_ff @(posedge slot9_clk) begin
    slot9_index <= slot8_index;
    slot9_tuple <= slot8_tuple;
    slot9_handle <= slot8_handle;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slot8_present <= 1'b0;
      slot8_miss <= 1'b0;
      slot9_present <= 1'b0;
      slot9_miss <= 1'b0;
    end else begin
      slot8_present <= slot_present;
      slot8_miss <= miss_read;
      slot9_present <= slot8_present;
      slot9_miss <= slot8_miss;
    end
  end

  // decision, cycle 9
  logic       same_flow;
  logic [7:0] entry_head;
  logic [7:0] entry_tail;

  assign entry_head = read_word[23:16];
  assign entry_tail = read_word[15:8];
  assign same_flow = read_entry_valid && read_word[127:24] == slot9_tuple;

  assign decide = slot9_present;
  assign decide_miss = slot9_miss;
  assign allocate = slot9_miss && !read_entry_valid;
  assign park = slot9_miss && same_flow && (!closing_hit || closing_young);
  assign send = slot9_miss && !park;
  assign decide_index = slot9_index;
  assign decide_tuple = slot9_tuple;
  assign decide_handle = slot9_handle;
  assign park_node = pool_node0;

  always_comb begin
    if (allocate) begin
      pop_count = 2'd2;
    end else if (park) begin
      pop_count = 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  // allocation takes nodes H and T, parking takes node N
  assign pending_word = {slot9_tuple, allocate ? pool_node0 : entry_head, allocate ? pool_node1 : pool_node0, 8'h00};

  always_ff @(posedge clk) begin
    if (clear) begin
      node_write_valid <= 1'b0;
    end else begin
      node_write_valid <= allocate || park;
    end
    node_write_node <= allocate ? pool_node0 : entry_tail;
    node_write_word <= {slot9_handle, allocate ? pool_node1 : pool_node0};
  end

  // decision registers, cycle 10
  always_ff @(posedge clk) begin
    if (clear) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= slot9_miss;
    end
    if (allocate) begin
      dec_code <= CODE_MISS;
    end else if (park) begin
      dec_code <= CODE_PARKED;
    end else begin
      dec_code <= CODE_UNTRACKED;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (slot9_miss == read_is_miss);
    end
  end

endmodule
