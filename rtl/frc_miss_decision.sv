module frc_miss_decision
  import frc_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic         clk,
  input  logic         clear,
  input  logic         walk_active,
  input  logic         ports_open,
  input  logic         test_scan_en,

  input  logic         accept,
  input  logic [103:0] accept_tuple,
  input  logic [23:0]  accept_handle,
  output logic         credit_ok,

  input  logic         slot7_valid,
  input  logic         slot7_lookup,
  input  logic         slot7_hit,
  input  logic [7:0]   slot7_index,
  output logic         miss_read,
  output logic [7:0]   miss_index,

  input  logic         read_is_miss,
  input  logic [127:0] read_word,
  input  logic         read_entry_valid,
  input  logic         closing_hit,
  input  logic         closing_young,
  input  logic [7:0]   pool_node0,
  input  logic [7:0]   pool_node1,

  input  logic [ENTRIES-1:0] buffer_valid,
  input  logic         mis_load,
  input  logic [3:0]   mis_pointer,

  output logic         hit_return,
  output logic         decide,
  output logic         decide_miss,
  output logic         allocate,
  output logic         park,
  output logic         send,
  output logic [1:0]   pop_count,
  output logic [7:0]   decide_index,
  output logic [3:0]   decide_pointer,
  output logic [103:0] decide_tuple,
  output logic [7:0]   pending_head,
  output logic [7:0]   pending_tail,
  output logic [7:0]   park_node,

  output logic [103:0] store_tuple [ENTRIES],
  output logic [23:0]  store_handle [ENTRIES],
  output logic [7:0]   store_index [ENTRIES],

  output logic         node_write_valid,
  output logic [7:0]   node_write_node,
  output logic [31:0]  node_write_word,

  output logic         dec_valid,
  output logic [7:0]   dec_code,
  output logic [23:0]  dec_handle
);

  // descriptor store
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] leave;
  logic [ENTRIES-1:0] available;
  logic [3:0]         free_pointer;
  logic [3:0]         free_pointer_kept;
  logic [3:0]         free_pointer_freed;
  logic               take;
  logic [31:0]        accept_crc;

  // slot pointers, cycles 1 to 9
  logic       slot_taken [1:9];
  logic [3:0] slot_pointer [1:9];

  // slot pipeline, cycles 7 to 9
  logic       slot_present;
  logic       slot_enable;
  logic       slot7_leaves;
  logic       slot7_config;
  logic       slot8_present;
  logic       slot8_miss;
  logic       slot8_config;
  logic       slot9_present;
  logic       slot9_miss;
  logic       slot9_config;

  assign take = accept && !clear && !walk_active;

  // An entry that leaves at this edge can be taken at the same edge. The slot of cycle 7 leaves on the late hit,
  // which only selects between two precomputed choices.
  always_comb begin
    free_pointer_kept = '0;
    free_pointer_freed = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (available[k]) begin
        free_pointer_kept = 4'(k);
      end
      if (available[k] || slot_pointer[7] == 4'(k)) begin
        free_pointer_freed = 4'(k);
      end
    end
  end

  assign free_pointer = slot7_leaves ? free_pointer_freed : free_pointer_kept;

  frc_crc32 u_crc (
    .tuple(accept_tuple),
    .crc  (accept_crc)
  );

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;

    frc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (take && free_pointer == 4'(k)),
      .test_enable(test_scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_tuple[k] <= accept_tuple;
      store_handle[k] <= accept_handle;
      store_index[k] <= accept_crc[17:10];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int stage = 1; stage <= 9; stage++) begin
        slot_taken[stage] <= 1'b0;
      end
    end else begin
      slot_taken[1] <= take;
      for (int stage = 2; stage <= 9; stage++) begin
        slot_taken[stage] <= slot_taken[stage-1];
      end
    end
    slot_pointer[1] <= free_pointer;
    for (int stage = 2; stage <= 9; stage++) begin
      slot_pointer[stage] <= slot_pointer[stage-1];
    end
  end

  // The miss read takes its address from this register rather than from slot7_index, which comes from the front
  // and would add the wire across the die to the late hit.
  always_ff @(posedge clk) begin
    miss_index <= store_index[slot_pointer[6]];
  end

  always_ff @(posedge clk) begin
    slot_enable <= ports_open && !clear;
  end

  assign slot_present = slot7_valid && slot_enable;
  assign miss_read = slot_present && slot7_lookup && !slot7_hit;
  assign slot7_config = slot_present && !slot7_lookup;
  assign slot7_leaves = slot_taken[7] && !miss_read && !slot7_config;

  always_ff @(posedge clk) begin
    if (clear) begin
      slot8_present <= 1'b0;
      slot8_miss <= 1'b0;
      slot8_config <= 1'b0;
      slot9_present <= 1'b0;
      slot9_miss <= 1'b0;
      slot9_config <= 1'b0;
    end else begin
      slot8_present <= slot_present;
      slot8_miss <= miss_read;
      slot8_config <= slot7_config;
      slot9_present <= slot8_present;
      slot9_miss <= slot8_miss;
      slot9_config <= slot8_config;
    end
  end

  // a slot that did not miss returns its node reserve from cycle 8
  assign hit_return = slot8_present && !slot8_miss;

  // The handle leaves the store at edge 8, so that a slot that did not miss gives its entry back at that edge.
  logic [23:0] handle8;
  logic [23:0] handle9;

  always_ff @(posedge clk) begin
    handle8 <= store_handle[slot_pointer[7]];
    handle9 <= handle8;
  end

  // decision, cycle 9
  logic [3:0] pointer9;
  logic       same_flow;
  logic [7:0] entry_head;
  logic [7:0] entry_tail;

  assign pointer9 = slot_pointer[9];
  assign entry_head = read_word[23:16];
  assign entry_tail = read_word[15:8];
  assign decide_tuple = store_tuple[pointer9];
  assign same_flow = read_entry_valid && read_word[127:24] == decide_tuple;

  assign decide = slot9_present;
  assign decide_miss = slot9_miss;
  assign allocate = slot9_miss && !read_entry_valid;
  assign park = slot9_miss && same_flow && (!closing_hit || closing_young);
  assign send = slot9_miss && !park;
  assign decide_index = store_index[pointer9];
  assign decide_pointer = pointer9;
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
  assign pending_head = allocate ? pool_node0 : entry_head;
  assign pending_tail = allocate ? pool_node1 : pool_node0;

  always_ff @(posedge clk) begin
    if (clear) begin
      node_write_valid <= 1'b0;
    end else begin
      node_write_valid <= allocate || park;
    end
    node_write_node <= allocate ? pool_node0 : entry_tail;
    node_write_word <= {handle9, allocate ? pool_node1 : pool_node0};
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
    dec_handle <= handle9;
  end

  // Entry life: a hit leaves at edge 8, a configuration packet at edge 10 after its register access, a miss or
  // untracked slot once its message is in the output register, and a slot that wrote the pending table at the edge
  // after the drain, when the write is no longer searched. Leaving waits for a cycle without the message load, to
  // keep mis_ready out of the reserve.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      leave[k] = used[k] && !busy[k] && !buffer_valid[k];
      available[k] = !used[k] || leave[k] || slot9_config && pointer9 == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      used <= '0;
      busy <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (take && free_pointer == 4'(k)) begin
          used[k] <= 1'b1;
          busy[k] <= 1'b1;
        end else if (slot7_leaves && slot_pointer[7] == 4'(k)) begin
          used[k] <= 1'b0;
          busy[k] <= 1'b0;
        end else if (slot9_config && pointer9 == 4'(k)) begin
          used[k] <= 1'b0;
          busy[k] <= 1'b0;
        end else if (slot9_miss && pointer9 == 4'(k)) begin
          busy[k] <= send;
        end else if (leave[k]) begin
          used[k] <= 1'b0;
        end else if (mis_load && mis_pointer == 4'(k)) begin
          busy[k] <= 1'b0;
        end
      end
    end
  end

  // Entries must be free for the two acceptances not yet counted and the one that this reserve admits, but the
  // first of the two is known from accept. The slot of cycle 7 that leaves counts too, through the same late select
  // as the free pointer.
  logic [4:0] free_count;

  always_comb begin
    free_count = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      free_count = free_count + 5'(available[k]);
    end
  end

  assign credit_ok = take ? free_count >= 5'd3 || free_count >= 5'd2 && slot7_leaves
                          : free_count >= 5'd2 || free_count >= 5'd1 && slot7_leaves;

  // checks, from the first reset on
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !clear && !walk_active) begin
      assert (slot9_miss == read_is_miss);
      assert (!(take && !(available[free_pointer] || slot7_leaves && free_pointer == slot_pointer[7])));
      if (slot_present) begin
        assert (slot_taken[7] && slot7_index == miss_index);
      end
      if (slot_taken[7]) begin
        assert (used[slot_pointer[7]] && busy[slot_pointer[7]]);
      end
      if (slot9_miss || slot9_config) begin
        assert (slot_taken[9] && used[pointer9] && busy[pointer9]);
      end
      if (mis_load) begin
        assert (used[mis_pointer] && busy[mis_pointer]);
      end
    end
  end
`endif

endmodule
