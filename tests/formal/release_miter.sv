module release_miter (
  input  logic        port_rst_n,
  input  logic        clear,
  input  logic        test_scan_en,
  input  logic [3:0]  entry_busy,
  input  logic [3:0]  entry_done,
  input  logic [7:0]  entry_index [4],
  input  logic [7:0]  entry_current [4],
  input  logic [7:0]  entry_tail [4],
  input  logic [55:0] entry_result [4],
  input  logic [7:0]  entry_class [4],
  input  logic [7:0]  entry_status [4],
  input  logic [3:0]  entry_older [4],
  input  logic        node_grant,
  input  logic [31:0] node_word,
  input  logic        untracked_valid,
  input  logic [95:0] untracked_packet,
  input  logic        rel_ready
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  typedef struct packed {
    logic        advance_valid;
    logic [1:0]  advance_entry;
    logic [7:0]  advance_node;
    logic        leave_valid;
    logic [1:0]  leave_entry;
    logic        node_request;
    logic [7:0]  node_address;
    logic        untracked_taken;
    logic        return_valid;
    logic [7:0]  return_node;
    logic        free_valid;
    logic [7:0]  free_index;
    logic        rel_valid;
    logic [95:0] rel_data;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  frc_miss_release original (
    .clk, .port_rst_n, .clear, .test_scan_en,
    .entry_busy, .entry_done, .entry_index, .entry_current, .entry_tail, .entry_result, .entry_class,
    .entry_status, .entry_older,
    .advance_valid  (original_out.advance_valid),
    .advance_entry  (original_out.advance_entry),
    .advance_node   (original_out.advance_node),
    .leave_valid    (original_out.leave_valid),
    .leave_entry    (original_out.leave_entry),
    .node_request   (original_out.node_request),
    .node_address   (original_out.node_address),
    .node_grant, .node_word, .untracked_valid, .untracked_packet,
    .untracked_taken(original_out.untracked_taken),
    .return_valid   (original_out.return_valid),
    .return_node    (original_out.return_node),
    .free_valid     (original_out.free_valid),
    .free_index     (original_out.free_index),
    .rel_ready,
    .rel_valid      (original_out.rel_valid),
    .rel_data       (original_out.rel_data)
  );

  frc_miss_release_mutant mutant (
    .clk, .port_rst_n, .clear, .test_scan_en,
    .entry_busy, .entry_done, .entry_index, .entry_current, .entry_tail, .entry_result, .entry_class,
    .entry_status, .entry_older,
    .advance_valid  (mutant_out.advance_valid),
    .advance_entry  (mutant_out.advance_entry),
    .advance_node   (mutant_out.advance_node),
    .leave_valid    (mutant_out.leave_valid),
    .leave_entry    (mutant_out.leave_entry),
    .node_request   (mutant_out.node_request),
    .node_address   (mutant_out.node_address),
    .node_grant, .node_word, .untracked_valid, .untracked_packet,
    .untracked_taken(mutant_out.untracked_taken),
    .return_valid   (mutant_out.return_valid),
    .return_node    (mutant_out.return_node),
    .free_valid     (mutant_out.free_valid),
    .free_index     (mutant_out.free_index),
    .rel_ready,
    .rel_valid      (mutant_out.rel_valid),
    .rel_data       (mutant_out.rel_data)
  );

  // both copies power up in one common state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant.rel_data == original.rel_data);
      assume (mutant.rel_valid == original.rel_valid);
      assume (mutant.held_valid == original.held_valid);
      assume (mutant.held_handle == original.held_handle);
      assume (mutant.held_entry == original.held_entry);
      assume (mutant.read_d1 == original.read_d1);
      assume (mutant.read_d2 == original.read_d2);
      assume (mutant.read_entry == original.read_entry);
      assume (mutant.read_node == original.read_node);
    end
  end

  always_comb begin
    assert (mutant_out == original_out);
  end

`ifdef REACH
  // the clock runs and the assumptions leave a path of several cycles
  logic [2:0] ticks = 3'd0;

  always_ff @(posedge clk) begin
    if (ticks != 3'd7) begin
      ticks <= ticks + 3'd1;
    end
  end

  always_comb begin
    cover (ticks == 3'd5 && original.read_d2 && original.held_valid && original_out.rel_valid);
  end
`endif

endmodule
