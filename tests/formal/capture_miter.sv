module capture_miter (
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
  input  logic untracked_taken,
  input  logic [3:0] entry_busy,
  input  logic [3:0] entry_done,
  input  logic [7:0] entry_index [4],
  input  logic [7:0] entry_current [4],
  input  logic [7:0] entry_tail [4],
  input  logic [55:0] entry_result [4],
  input  logic [7:0] entry_class [4],
  input  logic [7:0] entry_status [4],
  input  logic [3:0] entry_older [4],
  input  logic rel_untracked_valid,
  input  logic [95:0] rel_untracked_packet,
  input  logic rel_ready,
  input  logic write_valid,
  input  logic [7:0] write_node,
  input  logic [31:0] write_word,
  input  logic test_mode,
  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic reset_n,
  input  logic bist_check,
  input  logic [1:0] bist_expect,
  input  logic bist_clear,
  input  logic [127:0] pending_word,
  input  logic [31:0] free_word,
  input  logic [31:0] rare_word,
  input  logic [27:0] scan_word
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  typedef struct packed {
    logic result_res_ready;
    logic result_ev_result;
    logic result_ev_insert;
    logic result_ev_reject;
    logic result_ev_duplicate;
    logic result_pending_request;
    logic [7:0] result_pending_index;
    logic result_node_request;
    logic [7:0] result_node_address;
    logic result_lookup_start;
    logic [103:0] result_lookup_tuple;
    logic [7:0] result_closing_index;
    logic result_closing_allocate;
    logic [55:0] result_closing_result;
    logic [7:0] result_closing_class;
    logic [7:0] result_closing_status;
    logic [7:0] result_closing_head;
    logic [7:0] result_closing_tail;
    logic [23:0] result_closing_handle;
    logic result_insert_load;
    logic [1:0] result_insert_bank;
    logic [7:0] result_insert_set;
    logic [167:0] result_insert_data;
    logic result_insert_pending;
    logic result_untracked_valid;
    logic [95:0] result_untracked_packet;
    logic release_advance_valid;
    logic [1:0] release_advance_entry;
    logic [7:0] release_advance_node;
    logic release_leave_valid;
    logic [1:0] release_leave_entry;
    logic release_node_request;
    logic [7:0] release_node_address;
    logic release_untracked_taken;
    logic release_return_valid;
    logic [7:0] release_return_node;
    logic release_free_valid;
    logic [7:0] release_free_index;
    logic release_rel_valid;
    logic [95:0] release_rel_data;
    logic [4:0] bist_fail;
    logic bist_scan_read_d1;
    logic result_grant;
    logic release_grant;
  } outputs_t;

  outputs_t   original_out;
  logic [31:0] original_capture;
  logic       original_bist_read_d1;

  outputs_t   mutant_out;
  logic [31:0] mutant_capture;
  logic       mutant_bist_read_d1;

  frc_miss_node_store original_store (
    .clk, .clear, .write_valid, .write_node, .write_word,
    .result_request (original_out.result_node_request),
    .result_node    (original_out.result_node_address),
    .result_grant   (original_out.result_grant),
    .release_request(original_out.release_node_request),
    .release_node   (original_out.release_node_address),
    .release_grant  (original_out.release_grant),
    .test_mode, .test_scan_en, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_wdata,
    .bist_read_d1   (original_bist_read_d1),
    .capture_word   (original_capture)
  );

  frc_miss_result_path original_result (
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
    .node_grant(original_out.result_grant),
    .node_word(original_capture),
    .res_ready(original_out.result_res_ready),
    .ev_result(original_out.result_ev_result),
    .ev_insert(original_out.result_ev_insert),
    .ev_reject(original_out.result_ev_reject),
    .ev_duplicate(original_out.result_ev_duplicate),
    .pending_request(original_out.result_pending_request),
    .pending_index(original_out.result_pending_index),
    .node_request(original_out.result_node_request),
    .node_address(original_out.result_node_address),
    .lookup_start(original_out.result_lookup_start),
    .lookup_tuple(original_out.result_lookup_tuple),
    .closing_index(original_out.result_closing_index),
    .closing_allocate(original_out.result_closing_allocate),
    .closing_result(original_out.result_closing_result),
    .closing_class(original_out.result_closing_class),
    .closing_status(original_out.result_closing_status),
    .closing_head(original_out.result_closing_head),
    .closing_tail(original_out.result_closing_tail),
    .closing_handle(original_out.result_closing_handle),
    .insert_load(original_out.result_insert_load),
    .insert_bank(original_out.result_insert_bank),
    .insert_set(original_out.result_insert_set),
    .insert_data(original_out.result_insert_data),
    .insert_pending(original_out.result_insert_pending),
    .untracked_valid(original_out.result_untracked_valid),
    .untracked_packet(original_out.result_untracked_packet)
  );

  frc_miss_release original_release (
    .clk, .port_rst_n, .clear, .test_scan_en,
    .entry_busy, .entry_done, .entry_index, .entry_current, .entry_tail, .entry_result, .entry_class, .entry_status,
    .entry_older,
    .node_grant      (original_out.release_grant),
    .node_word       (original_capture),
    .untracked_valid (rel_untracked_valid),
    .untracked_packet(rel_untracked_packet),
    .rel_ready,
    .advance_valid(original_out.release_advance_valid),
    .advance_entry(original_out.release_advance_entry),
    .advance_node(original_out.release_advance_node),
    .leave_valid(original_out.release_leave_valid),
    .leave_entry(original_out.release_leave_entry),
    .node_request(original_out.release_node_request),
    .node_address(original_out.release_node_address),
    .untracked_taken(original_out.release_untracked_taken),
    .return_valid(original_out.release_return_valid),
    .return_node(original_out.release_return_node),
    .free_valid(original_out.release_free_valid),
    .free_index(original_out.release_free_index),
    .rel_valid(original_out.release_rel_valid),
    .rel_data(original_out.release_rel_data)
  );

  frc_miss_bist_compare original_bist (
    .clk, .reset_n, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_check, .bist_expect, .bist_clear,
    .read_d1     (original_bist_read_d1),
    .scan_read_d1(original_out.bist_scan_read_d1),
    .pending_word, .node_word(original_capture), .free_word, .rare_word, .scan_word,
    .bist_fail   (original_out.bist_fail)
  );

  frc_miss_node_store_mutant mutant_store (
    .clk, .clear, .write_valid, .write_node, .write_word,
    .result_request (mutant_out.result_node_request),
    .result_node    (mutant_out.result_node_address),
    .result_grant   (mutant_out.result_grant),
    .release_request(mutant_out.release_node_request),
    .release_node   (mutant_out.release_node_address),
    .release_grant  (mutant_out.release_grant),
    .test_mode, .test_scan_en, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_wdata,
    .bist_read_d1   (mutant_bist_read_d1),
    .capture_word   (mutant_capture)
  );

  frc_miss_result_path mutant_result (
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
    .node_grant(mutant_out.result_grant),
    .node_word(mutant_capture),
    .res_ready(mutant_out.result_res_ready),
    .ev_result(mutant_out.result_ev_result),
    .ev_insert(mutant_out.result_ev_insert),
    .ev_reject(mutant_out.result_ev_reject),
    .ev_duplicate(mutant_out.result_ev_duplicate),
    .pending_request(mutant_out.result_pending_request),
    .pending_index(mutant_out.result_pending_index),
    .node_request(mutant_out.result_node_request),
    .node_address(mutant_out.result_node_address),
    .lookup_start(mutant_out.result_lookup_start),
    .lookup_tuple(mutant_out.result_lookup_tuple),
    .closing_index(mutant_out.result_closing_index),
    .closing_allocate(mutant_out.result_closing_allocate),
    .closing_result(mutant_out.result_closing_result),
    .closing_class(mutant_out.result_closing_class),
    .closing_status(mutant_out.result_closing_status),
    .closing_head(mutant_out.result_closing_head),
    .closing_tail(mutant_out.result_closing_tail),
    .closing_handle(mutant_out.result_closing_handle),
    .insert_load(mutant_out.result_insert_load),
    .insert_bank(mutant_out.result_insert_bank),
    .insert_set(mutant_out.result_insert_set),
    .insert_data(mutant_out.result_insert_data),
    .insert_pending(mutant_out.result_insert_pending),
    .untracked_valid(mutant_out.result_untracked_valid),
    .untracked_packet(mutant_out.result_untracked_packet)
  );

  frc_miss_release mutant_release (
    .clk, .port_rst_n, .clear, .test_scan_en,
    .entry_busy, .entry_done, .entry_index, .entry_current, .entry_tail, .entry_result, .entry_class, .entry_status,
    .entry_older,
    .node_grant      (mutant_out.release_grant),
    .node_word       (mutant_capture),
    .untracked_valid (rel_untracked_valid),
    .untracked_packet(rel_untracked_packet),
    .rel_ready,
    .advance_valid(mutant_out.release_advance_valid),
    .advance_entry(mutant_out.release_advance_entry),
    .advance_node(mutant_out.release_advance_node),
    .leave_valid(mutant_out.release_leave_valid),
    .leave_entry(mutant_out.release_leave_entry),
    .node_request(mutant_out.release_node_request),
    .node_address(mutant_out.release_node_address),
    .untracked_taken(mutant_out.release_untracked_taken),
    .return_valid(mutant_out.release_return_valid),
    .return_node(mutant_out.release_return_node),
    .free_valid(mutant_out.release_free_valid),
    .free_index(mutant_out.release_free_index),
    .rel_valid(mutant_out.release_rel_valid),
    .rel_data(mutant_out.release_rel_data)
  );

  frc_miss_bist_compare mutant_bist (
    .clk, .reset_n, .bist_en, .bist_ce, .bist_we, .bist_addr, .bist_check, .bist_expect, .bist_clear,
    .read_d1     (mutant_bist_read_d1),
    .scan_read_d1(mutant_out.bist_scan_read_d1),
    .pending_word, .node_word(mutant_capture), .free_word, .rare_word, .scan_word,
    .bist_fail   (mutant_out.bist_fail)
  );

  // Both macros see the same inputs while the copies agree, which is asserted below, so one free read word
  // stands for both.
  always_comb begin
    assume (mutant_store.u_sram.rdata == original_store.u_sram.rdata);
  end

  // both copies power up in one common state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant_result.s1_tuple == original_result.s1_tuple);
      assume (mutant_result.s1_result == original_result.s1_result);
      assume (mutant_result.s1_class == original_result.s1_class);
      assume (mutant_result.s1_handle == original_result.s1_handle);
      assume (mutant_result.s1_hashed == original_result.s1_hashed);
      assume (mutant_result.s1_hash == original_result.s1_hash);
      assume (mutant_result.read1_s1 == original_result.read1_s1);
      assume (mutant_result.read1_s2 == original_result.read1_s2);
      assume (mutant_result.read2_s1 == original_result.read2_s1);
      assume (mutant_result.read2_s2 == original_result.read2_s2);
      assume (mutant_result.s1_valid == original_result.s1_valid);
      assume (mutant_result.s1_first == original_result.s1_first);
      assume (mutant_result.s1_issued == original_result.s1_issued);
      assume (mutant_result.s1_in_flight == original_result.s1_in_flight);
      assume (mutant_result.s1_filter_issued == original_result.s1_filter_issued);
      assume (mutant_result.s1_filter_done == original_result.s1_filter_done);
      assume (mutant_result.s1_looked == original_result.s1_looked);
      assume (mutant_result.s1_node_issued == original_result.s1_node_issued);
      assume (mutant_result.s1_node_done == original_result.s1_node_done);
      assume (mutant_result.s1_status == original_result.s1_status);
      assume (mutant_result.s1_handle_ok == original_result.s1_handle_ok);
      assume (mutant_result.s1_match == original_result.s1_match);
      assume (mutant_result.s1_head == original_result.s1_head);
      assume (mutant_result.s1_tail == original_result.s1_tail);
      assume (mutant_result.s1_left == original_result.s1_left);
      assume (mutant_result.s1_repeat == original_result.s1_repeat);
      assume (mutant_result.res_ready == original_result.res_ready);
      assume (mutant_result.ev_result == original_result.ev_result);
      assume (mutant_result.s2_tuple == original_result.s2_tuple);
      assume (mutant_result.s2_result == original_result.s2_result);
      assume (mutant_result.s2_class == original_result.s2_class);
      assume (mutant_result.s2_handle == original_result.s2_handle);
      assume (mutant_result.s2_bank == original_result.s2_bank);
      assume (mutant_result.s2_set == original_result.s2_set);
      assume (mutant_result.s2_index == original_result.s2_index);
      assume (mutant_result.s2_valid == original_result.s2_valid);
      assume (mutant_result.s2_searching == original_result.s2_searching);
      assume (mutant_result.s2_waiting == original_result.s2_waiting);
      assume (mutant_result.ev_insert == original_result.ev_insert);
      assume (mutant_result.ev_reject == original_result.ev_reject);
      assume (mutant_result.ev_duplicate == original_result.ev_duplicate);
      assume (mutant_result.s2_node_issued == original_result.s2_node_issued);
      assume (mutant_result.s2_node_done == original_result.s2_node_done);
      assume (mutant_result.s2_filter_done == original_result.s2_filter_done);
      assume (mutant_result.s2_status == original_result.s2_status);
      assume (mutant_result.s2_match == original_result.s2_match);
      assume (mutant_result.s2_head == original_result.s2_head);
      assume (mutant_result.s2_handle_ok == original_result.s2_handle_ok);
      assume (mutant_result.s2_left == original_result.s2_left);
      assume (mutant_result.s2_repeat == original_result.s2_repeat);
      assume (mutant_result.owed == original_result.owed);
      assume (mutant_result.s2_tail == original_result.s2_tail);
      assume (mutant_release.rel_data == original_release.rel_data);
      assume (mutant_release.rel_valid == original_release.rel_valid);
      assume (mutant_release.held_valid == original_release.held_valid);
      assume (mutant_release.held_handle == original_release.held_handle);
      assume (mutant_release.held_entry == original_release.held_entry);
      assume (mutant_release.read_d1 == original_release.read_d1);
      assume (mutant_release.read_d2 == original_release.read_d2);
      assume (mutant_release.read_entry == original_release.read_entry);
      assume (mutant_release.read_node == original_release.read_node);
      assume (mutant_bist.read_d1 == original_bist.read_d1);
      assume (mutant_bist.scan_read_d1 == original_bist.scan_read_d1);
      assume (mutant_bist.check_d1 == original_bist.check_d1);
      assume (mutant_bist.check_d2 == original_bist.check_d2);
      assume (mutant_bist.scan_check_d1 == original_bist.scan_check_d1);
      assume (mutant_bist.scan_check_d2 == original_bist.scan_check_d2);
      assume (mutant_bist.expect_d1 == original_bist.expect_d1);
      assume (mutant_bist.expect_d2 == original_bist.expect_d2);
      assume (mutant_bist.bist_fail == original_bist.bist_fail);
      assume (mutant_store.read_d1 == original_store.read_d1);
      assume (mutant_store.capture_word == original_store.capture_word);
    end
  end

  // functional mode: scan shift opens every clock gate
  always_comb begin
    assume (!test_scan_en);
  end

  // The BIST controller registers its enable, write enable and check together, and checks only in read steps.
  always_comb begin
    assume (!bist_check || bist_ce && !bist_we);
  end

  // reset in the first cycle, and everything compared from its edge on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done) begin
      assume (clear && !reset_n);
    end
  end

  // a capture edge of the original at the last edge
  logic captured = 1'b0;

  always_ff @(posedge clk) begin
    captured <= original_store.read_d1 || original_bist_read_d1;
  end

  // The release engine drives the captured next pointer on advance_node in every cycle, and the closing table
  // takes it only with advance_valid, so it is compared only then.
  function automatic outputs_t observed(outputs_t value);
    observed = value;
    if (!value.release_advance_valid) observed.release_advance_node = '0;
  endfunction

  always_comb begin
    if (reset_done) begin
      assert (observed(mutant_out) == observed(original_out));
      assert (mutant_store.u_sram.sram_ce == original_store.u_sram.sram_ce);
      assert (mutant_store.u_sram.sram_we == original_store.u_sram.sram_we);
      assert (mutant_store.u_sram.sram_addr == original_store.u_sram.sram_addr);
      assert (mutant_store.u_sram.sram_wdata == original_store.u_sram.sram_wdata);

      // every reader of the capture word reads it only after a capture edge
      assert (!captured || mutant_capture == original_capture);
      assert (!original_release.read_d1 || original_store.read_d1);
      assert (!original_release.read_d2 || captured);
      assert (!(original_result.read1_s1 || original_result.read1_s2) || original_store.read_d1);
      assert (!(original_result.read2_s1 || original_result.read2_s2) || captured);
      assert (!original_bist.check_d1 || original_bist_read_d1);
      assert (!original_bist.check_d2 || captured);

      // the copies agree in every other register
      assert (mutant_result.s1_tuple == original_result.s1_tuple);
      assert (mutant_result.s1_result == original_result.s1_result);
      assert (mutant_result.s1_class == original_result.s1_class);
      assert (mutant_result.s1_handle == original_result.s1_handle);
      assert (mutant_result.s1_hashed == original_result.s1_hashed);
      assert (mutant_result.s1_hash == original_result.s1_hash);
      assert (mutant_result.read1_s1 == original_result.read1_s1);
      assert (mutant_result.read1_s2 == original_result.read1_s2);
      assert (mutant_result.read2_s1 == original_result.read2_s1);
      assert (mutant_result.read2_s2 == original_result.read2_s2);
      assert (mutant_result.s1_valid == original_result.s1_valid);
      assert (mutant_result.s1_first == original_result.s1_first);
      assert (mutant_result.s1_issued == original_result.s1_issued);
      assert (mutant_result.s1_in_flight == original_result.s1_in_flight);
      assert (mutant_result.s1_filter_issued == original_result.s1_filter_issued);
      assert (mutant_result.s1_filter_done == original_result.s1_filter_done);
      assert (mutant_result.s1_looked == original_result.s1_looked);
      assert (mutant_result.s1_node_issued == original_result.s1_node_issued);
      assert (mutant_result.s1_node_done == original_result.s1_node_done);
      assert (mutant_result.s1_status == original_result.s1_status);
      assert (mutant_result.s1_handle_ok == original_result.s1_handle_ok);
      assert (mutant_result.s1_match == original_result.s1_match);
      assert (mutant_result.s1_head == original_result.s1_head);
      assert (mutant_result.s1_tail == original_result.s1_tail);
      assert (mutant_result.s1_left == original_result.s1_left);
      assert (mutant_result.s1_repeat == original_result.s1_repeat);
      assert (mutant_result.res_ready == original_result.res_ready);
      assert (mutant_result.ev_result == original_result.ev_result);
      assert (mutant_result.s2_tuple == original_result.s2_tuple);
      assert (mutant_result.s2_result == original_result.s2_result);
      assert (mutant_result.s2_class == original_result.s2_class);
      assert (mutant_result.s2_handle == original_result.s2_handle);
      assert (mutant_result.s2_bank == original_result.s2_bank);
      assert (mutant_result.s2_set == original_result.s2_set);
      assert (mutant_result.s2_index == original_result.s2_index);
      assert (mutant_result.s2_valid == original_result.s2_valid);
      assert (mutant_result.s2_searching == original_result.s2_searching);
      assert (mutant_result.s2_waiting == original_result.s2_waiting);
      assert (mutant_result.ev_insert == original_result.ev_insert);
      assert (mutant_result.ev_reject == original_result.ev_reject);
      assert (mutant_result.ev_duplicate == original_result.ev_duplicate);
      assert (mutant_result.s2_node_issued == original_result.s2_node_issued);
      assert (mutant_result.s2_node_done == original_result.s2_node_done);
      assert (mutant_result.s2_filter_done == original_result.s2_filter_done);
      assert (mutant_result.s2_status == original_result.s2_status);
      assert (mutant_result.s2_match == original_result.s2_match);
      assert (mutant_result.s2_head == original_result.s2_head);
      assert (mutant_result.s2_handle_ok == original_result.s2_handle_ok);
      assert (mutant_result.s2_left == original_result.s2_left);
      assert (mutant_result.s2_repeat == original_result.s2_repeat);
      assert (mutant_result.owed == original_result.owed);
      assert (mutant_result.s2_tail == original_result.s2_tail);
      assert (mutant_release.rel_data == original_release.rel_data);
      assert (mutant_release.rel_valid == original_release.rel_valid);
      assert (mutant_release.held_valid == original_release.held_valid);
      assert (mutant_release.held_handle == original_release.held_handle);
      assert (mutant_release.held_entry == original_release.held_entry);
      assert (mutant_release.read_d1 == original_release.read_d1);
      assert (mutant_release.read_d2 == original_release.read_d2);
      assert (mutant_release.read_entry == original_release.read_entry);
      assert (mutant_release.read_node == original_release.read_node);
      assert (mutant_bist.read_d1 == original_bist.read_d1);
      assert (mutant_bist.scan_read_d1 == original_bist.scan_read_d1);
      assert (mutant_bist.check_d1 == original_bist.check_d1);
      assert (mutant_bist.check_d2 == original_bist.check_d2);
      assert (mutant_bist.scan_check_d1 == original_bist.scan_check_d1);
      assert (mutant_bist.scan_check_d2 == original_bist.scan_check_d2);
      assert (mutant_bist.expect_d1 == original_bist.expect_d1);
      assert (mutant_bist.expect_d2 == original_bist.expect_d2);
      assert (mutant_bist.bist_fail == original_bist.bist_fail);
      assert (mutant_store.read_d1 == original_store.read_d1);
    end
  end

endmodule
