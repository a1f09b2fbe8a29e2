module frc_miss_release (
  input  logic        clk,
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
  output logic        advance_valid,
  output logic [1:0]  advance_entry,
  output logic [7:0]  advance_node,
  output logic        leave_valid,
  output logic [1:0]  leave_entry,

  output logic        node_request,
  output logic [7:0]  node_address,
  input  logic        node_grant,
  input  logic [31:0] node_word,

  input  logic        untracked_valid,
  input  logic [95:0] untracked_packet,
  output logic        untracked_taken,

  output logic        return_valid,
  output logic [7:0]  return_node,
  output logic        free_valid,
  output logic [7:0]  free_index,

  input  logic        rel_ready,
  output logic        rel_valid,
  output logic [95:0] rel_data
);

  logic        read_d1;
  logic        read_d2;
  logic [1:0]  read_entry;
  logic [7:0]  read_node;
  logic        held_valid;
  logic [23:0] held_handle;
  logic [1:0]  held_entry;

  // captured node
  logic        capture;
  logic [7:0]  captured_next;
  logic [23:0] captured_handle;

  assign capture = read_d2;
  assign captured_next = node_word[7:0];
  assign captured_handle = node_word[31:8];

  // flows with a packet to release, from the table as registered
  logic [3:0] candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = entry_busy[i] && entry_current[i] != entry_tail[i];
    end
  end

  // output routing: the held packet first, then an untracked result, then the engine
  logic rel_free;
  logic held_to_rel;
  logic untracked_to_rel;
  logic capture_to_rel;
  logic capture_to_held;
  logic held_after;

  assign rel_free = !rel_valid || rel_ready;
  assign held_to_rel = held_valid && rel_free;
  assign untracked_to_rel = !held_valid && untracked_valid && rel_free;
  assign capture_to_rel = capture && !held_valid && !untracked_to_rel && rel_free;
  assign capture_to_held = capture && !capture_to_rel;
  assign held_after = (held_valid && !held_to_rel) || capture_to_held;
  assign untracked_taken = untracked_to_rel;

  logic [95:0] rel_next;
  logic        rel_load;
  logic        rel_clk;

  always_comb begin
    rel_load = held_to_rel || untracked_to_rel || capture_to_rel;
    if (held_valid) begin
      rel_next = {held_handle, entry_result[held_entry], entry_class[held_entry], entry_status[held_entry]};
    end else if (untracked_valid) begin
      rel_next = untracked_packet;
    end else begin
      rel_next = {captured_handle, entry_result[read_entry], entry_class[read_entry], entry_status[read_entry]};
    end
  end

  frc_clock_gate u_rel_gate (
    .clk        (clk),
    .enable     (rel_load),
    .test_enable(test_scan_en),
    .gated_clk  (rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    rel_data <= rel_next;
  end

  // the port reset clears the valid flop directly, so that no packet leaves at the edge that resets the engine
  always_ff @(posedge clk) begin
    if (!port_rst_n || clear) begin
      rel_valid <= 1'b0;
    end else if (rel_load) begin
      rel_valid <= 1'b1;
    end else if (rel_ready) begin
      rel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_valid <= 1'b0;
    end else if (capture_to_held) begin
      held_valid <= 1'b1;
    end else if (held_to_rel) begin
      held_valid <= 1'b0;
    end
    if (capture_to_held) begin
      held_handle <= captured_handle;
      held_entry <= read_entry;
    end
  end

  // Node reads come one every two cycles at most, because the next pointer is known only after capture. In the
  // capture cycle the same flow goes on unless an older flow has gained a packet, and otherwise the next flow starts
  // in that cycle. The flow just read is left out of that choice, since its table entry advances only at this edge.
  logic [3:0] other;
  logic [1:0] other_pick;
  logic       continue_flow;
  logic       start_flow;
  logic [1:0] request_entry;

  always_comb begin
    other = candidate;
    if (capture) begin
      other[read_entry] = 1'b0;
    end
    other_pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (other[i] && (entry_older[i] & other) == 4'b0000) begin
        other_pick = 2'(i);
      end
    end
  end

  assign continue_flow = capture && captured_next != entry_tail[read_entry]
                         && (entry_older[read_entry] & candidate) == 4'b0000;
  assign start_flow = !continue_flow && !read_d1 && |other;
  assign node_request = (continue_flow || start_flow) && !held_after && !clear;
  assign node_address = continue_flow ? captured_next : entry_current[other_pick];
  assign request_entry = continue_flow ? read_entry : other_pick;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= node_request && node_grant;
      read_d2 <= read_d1;
    end
    if (node_request && node_grant) begin
      read_entry <= request_entry;
      read_node <= node_address;
    end
  end

  assign advance_valid = capture;
  assign advance_entry = read_entry;
  assign advance_node = captured_next;

  // a flow leaves once its queue is empty and its window has passed
  logic [3:0] leave_ok;

  always_comb begin
    leave_entry = '0;
    for (int i = 3; i >= 0; i--) begin
      leave_ok[i] = entry_busy[i] && entry_done[i] && entry_current[i] == entry_tail[i]
                    && !(held_valid && held_entry == 2'(i));
      if (leave_ok[i]) begin
        leave_entry = 2'(i);
      end
    end
  end

  // the free list takes one node a cycle, so a leave waits for a cycle without another return
  assign leave_valid = |leave_ok && !capture && !clear;
  assign return_valid = capture || leave_valid;
  assign return_node = capture ? read_node : entry_tail[leave_entry];
  assign free_valid = leave_valid;
  assign free_index = entry_index[leave_entry];

endmodule
