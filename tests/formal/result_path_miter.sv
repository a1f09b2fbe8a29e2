module result_path_miter (
  input  logic clear,
  input  logic port_rst_n,
  input  logic ports_open,
  input  logic test_scan_en,
  input  logic res_valid,
  input  logic [191:0] res_data,
  input  logic pending_grant,
  input  logic read_is_result,
  input  logic [127:0] read_word,
  input  logic read_entry_valid,
  input  logic park_valid,
  input  logic [7:0] park_index,
  input  logic [7:0] park_node,
  input  logic node_grant,
  input  logic [31:0] node_word,
  input  logic lookup_grant,
  input  logic lookup_done,
  input  logic [7:0] lookup_status,
  input  logic closing_full,
  input  logic closing_hit,
  input  logic closing_duplicate,
  input  logic free_valid,
  input  logic [7:0] free_index,
  input  logic [23:0] free_handle,
  input  logic [3:0] ins_ready,
  input  logic untracked_taken
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  typedef struct packed {
    logic res_ready;
    logic ev_result;
    logic ev_insert;
    logic ev_reject;
    logic ev_duplicate;
    logic pending_request;
    logic [7:0] pending_index;
    logic node_request;
    logic [7:0] node_address;
    logic lookup_start;
    logic [103:0] lookup_tuple;
    logic [7:0] closing_index;
    logic closing_allocate;
    logic [55:0] closing_result;
    logic [7:0] closing_class;
    logic [7:0] closing_status;
    logic [7:0] closing_head;
    logic [7:0] closing_tail;
    logic [23:0] closing_handle;
    logic insert_load;
    logic [1:0] insert_bank;
    logic [7:0] insert_set;
    logic [167:0] insert_data;
    logic insert_pending;
    logic untracked_valid;
    logic [95:0] untracked_packet;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  frc_miss_result_path original (
    .clk,
    .clear,
    .port_rst_n,
    .ports_open,
    .test_scan_en,
    .res_valid,
    .res_data,
    .pending_grant,
    .read_is_result,
    .read_word,
    .read_entry_valid,
    .park_valid,
    .park_index,
    .park_node,
    .node_grant,
    .node_word,
    .lookup_grant,
    .lookup_done,
    .lookup_status,
    .closing_full,
    .closing_hit,
    .closing_duplicate,
    .free_valid,
    .free_index,
    .free_handle,
    .ins_ready,
    .untracked_taken,
    .res_ready(original_out.res_ready),
    .ev_result(original_out.ev_result),
    .ev_insert(original_out.ev_insert),
    .ev_reject(original_out.ev_reject),
    .ev_duplicate(original_out.ev_duplicate),
    .pending_request(original_out.pending_request),
    .pending_index(original_out.pending_index),
    .node_request(original_out.node_request),
    .node_address(original_out.node_address),
    .lookup_start(original_out.lookup_start),
    .lookup_tuple(original_out.lookup_tuple),
    .closing_index(original_out.closing_index),
    .closing_allocate(original_out.closing_allocate),
    .closing_result(original_out.closing_result),
    .closing_class(original_out.closing_class),
    .closing_status(original_out.closing_status),
    .closing_head(original_out.closing_head),
    .closing_tail(original_out.closing_tail),
    .closing_handle(original_out.closing_handle),
    .insert_load(original_out.insert_load),
    .insert_bank(original_out.insert_bank),
    .insert_set(original_out.insert_set),
    .insert_data(original_out.insert_data),
    .insert_pending(original_out.insert_pending),
    .untracked_valid(original_out.untracked_valid),
    .untracked_packet(original_out.untracked_packet)
  );

  frc_miss_result_path_mutant mutant (
    .clk,
    .clear,
    .port_rst_n,
    .ports_open,
    .test_scan_en,
    .res_valid,
    .res_data,
    .pending_grant,
    .read_is_result,
    .read_word,
    .read_entry_valid,
    .park_valid,
    .park_index,
    .park_node,
    .node_grant,
    .node_word,
    .lookup_grant,
    .lookup_done,
    .lookup_status,
    .closing_full,
    .closing_hit,
    .closing_duplicate,
    .free_valid,
    .free_index,
    .free_handle,
    .ins_ready,
    .untracked_taken,
    .res_ready(mutant_out.res_ready),
    .ev_result(mutant_out.ev_result),
    .ev_insert(mutant_out.ev_insert),
    .ev_reject(mutant_out.ev_reject),
    .ev_duplicate(mutant_out.ev_duplicate),
    .pending_request(mutant_out.pending_request),
    .pending_index(mutant_out.pending_index),
    .node_request(mutant_out.node_request),
    .node_address(mutant_out.node_address),
    .lookup_start(mutant_out.lookup_start),
    .lookup_tuple(mutant_out.lookup_tuple),
    .closing_index(mutant_out.closing_index),
    .closing_allocate(mutant_out.closing_allocate),
    .closing_result(mutant_out.closing_result),
    .closing_class(mutant_out.closing_class),
    .closing_status(mutant_out.closing_status),
    .closing_head(mutant_out.closing_head),
    .closing_tail(mutant_out.closing_tail),
    .closing_handle(mutant_out.closing_handle),
    .insert_load(mutant_out.insert_load),
    .insert_bank(mutant_out.insert_bank),
    .insert_set(mutant_out.insert_set),
    .insert_data(mutant_out.insert_data),
    .insert_pending(mutant_out.insert_pending),
    .untracked_valid(mutant_out.untracked_valid),
    .untracked_packet(mutant_out.untracked_packet)
  );

  // both copies power up in one common state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant.s1_tuple == original.s1_tuple);
      assume (mutant.s1_result == original.s1_result);
      assume (mutant.s1_class == original.s1_class);
      assume (mutant.s1_handle == original.s1_handle);
      assume (mutant.s1_hashed == original.s1_hashed);
      assume (mutant.s1_hash == original.s1_hash);
      assume (mutant.read1_s1 == original.read1_s1);
      assume (mutant.read1_s2 == original.read1_s2);
      assume (mutant.read2_s1 == original.read2_s1);
      assume (mutant.read2_s2 == original.read2_s2);
      assume (mutant.s1_valid == original.s1_valid);
      assume (mutant.s1_first == original.s1_first);
      assume (mutant.s1_issued == original.s1_issued);
      assume (mutant.s1_in_flight == original.s1_in_flight);
      assume (mutant.s1_filter_issued == original.s1_filter_issued);
      assume (mutant.s1_filter_done == original.s1_filter_done);
      assume (mutant.s1_looked == original.s1_looked);
      assume (mutant.s1_node_issued == original.s1_node_issued);
      assume (mutant.s1_node_done == original.s1_node_done);
      assume (mutant.s1_status == original.s1_status);
      assume (mutant.s1_handle_ok == original.s1_handle_ok);
      assume (mutant.s1_match == original.s1_match);
      assume (mutant.s1_head == original.s1_head);
      assume (mutant.s1_tail == original.s1_tail);
      assume (mutant.s1_left == original.s1_left);
      assume (mutant.s1_repeat == original.s1_repeat);
      assume (mutant.res_ready == original.res_ready);
      assume (mutant.ev_result == original.ev_result);
      assume (mutant.s2_tuple == original.s2_tuple);
      assume (mutant.s2_result == original.s2_result);
      assume (mutant.s2_class == original.s2_class);
      assume (mutant.s2_handle == original.s2_handle);
      assume (mutant.s2_bank == original.s2_bank);
      assume (mutant.s2_set == original.s2_set);
      assume (mutant.s2_index == original.s2_index);
      assume (mutant.s2_valid == original.s2_valid);
      assume (mutant.s2_searching == original.s2_searching);
      assume (mutant.s2_waiting == original.s2_waiting);
      assume (mutant.ev_insert == original.ev_insert);
      assume (mutant.ev_reject == original.ev_reject);
      assume (mutant.ev_duplicate == original.ev_duplicate);
      assume (mutant.s2_node_issued == original.s2_node_issued);
      assume (mutant.s2_node_done == original.s2_node_done);
      assume (mutant.s2_filter_done == original.s2_filter_done);
      assume (mutant.s2_status == original.s2_status);
      assume (mutant.s2_match == original.s2_match);
      assume (mutant.s2_head == original.s2_head);
      assume (mutant.s2_handle_ok == original.s2_handle_ok);
      assume (mutant.s2_left == original.s2_left);
      assume (mutant.s2_repeat == original.s2_repeat);
      assume (mutant.owed == original.owed);
      assume (mutant.s2_tail == original.s2_tail);
    end
  end

  // functional mode: scan shift opens every clock gate
  always_comb begin
    assume (!test_scan_en);
  end

  // reset in the first cycle, and outputs compared from its edge on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done) begin
      assume (clear && !port_rst_n);
    end
  end

  // a result stays valid and stable until it is taken (interface specification, section Ports)
  logic         result_waiting = 1'b0;
  logic [191:0] result_held;

  always_ff @(posedge clk) begin
    result_waiting <= res_valid && !original_out.res_ready && reset_done;
    result_held <= res_data;
  end

  always_comb begin
    if (result_waiting) begin
      assume (res_valid && res_data == result_held);
    end
  end

  // The pending table returns the word of a granted result read two edges after the grant, through two flags
  // that its clear resets.
  logic result_read_d1 = 1'b0;
  logic result_read_d2 = 1'b0;

  always_ff @(posedge clk) begin
    result_read_d1 <= original_out.pending_request && pending_grant && !clear;
    result_read_d2 <= result_read_d1 && !clear;
  end

  always_comb begin
    if (reset_done) begin
      assume (read_is_result == result_read_d2);
    end
  end

  // the pending-table word returns only to a stage that waits for it, as the result path's own checks state
  always_comb begin
    assume (!(read_is_result && !original.s1_valid && !original.s2_searching));
    assume (!(original.s2_searching && !read_is_result));
    assume (!(original.s2_waiting && read_is_result));
  end

  // Grants answer requests: the node store's result grant and the pending table's result grant are their
  // requests gated by other users, and the filters grant a lookup from its start until the grant.
  logic lookup_waiting = 1'b0;

  always_ff @(posedge clk) begin
    lookup_waiting <= (original_out.lookup_start || lookup_waiting) && !lookup_grant && !clear;
  end

  always_comb begin
    assume (!node_grant || original_out.node_request);
    assume (!pending_grant || original_out.pending_request);
    assume (!lookup_grant || original_out.lookup_start || lookup_waiting);
  end

  // Data outputs are compared while their valid is high, because the neighbours take them only then. The closing
  // index also selects the closing table's hit and duplicate flags, which count only while a matched result is
  // decided. Without this, stage registers that have no reset would differ from their power-up values on.
  function automatic outputs_t observed(outputs_t value);
    observed = value;
    if (!value.pending_request) observed.pending_index = '0;
    if (!value.node_request) observed.node_address = '0;
    if (!value.lookup_start) observed.lookup_tuple = '0;
    if (!value.insert_pending && !value.closing_allocate) observed.closing_index = '0;
    if (!value.closing_allocate) begin
      observed.closing_result = '0;
      observed.closing_class = '0;
      observed.closing_status = '0;
      observed.closing_head = '0;
      observed.closing_tail = '0;
      observed.closing_handle = '0;
    end
    if (!value.insert_load) begin
      observed.insert_bank = '0;
      observed.insert_set = '0;
      observed.insert_data = '0;
    end
    if (!value.untracked_valid) observed.untracked_packet = '0;
  endfunction

  always_comb begin
    if (reset_done) begin
      assert (observed(mutant_out) == observed(original_out));
    end
  end

endmodule
