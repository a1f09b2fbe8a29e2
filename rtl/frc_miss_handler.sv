module frc_miss_handler
  import frc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           port_rst_n,
  input  logic           ports_open,
  input  logic           walk_active,
  input  logic [7:0]     walk_index,
  input  logic           bist_active,

  input  logic           accept,
  input  logic [103:0]   accept_tuple,
  input  logic [23:0]    accept_handle,
  output logic           reserve_ok,

  input  logic           slot7_valid,
  input  logic           slot7_lookup,
  input  logic           slot7_hit,
  input  logic [7:0]     slot7_index,
  output logic [103:0]   slot9_tuple,
  output logic           dec_valid,
  output logic [7:0]     dec_code,
  output logic [23:0]    dec_handle,

  input  logic [3:0]     filter_enable,
  input  logic [15:0]    rare_window,
  input  logic [11:0]    rare_threshold,
  input  logic [7:0]     scan_threshold,
  input  logic [8*18-1:0] deny_list,
  output logic [8:0]     free_nodes,

  input  logic           raw_valid,
  output logic           raw_ready,
  input  logic [1:0]     raw_bank,
  input  logic [1:0]     raw_op,
  input  logic [7:0]     raw_set,
  input  logic [2:0]     raw_way,
  input  logic [127:0]   raw_data,

  output logic [3:0]     ins_valid,
  output logic [1:0]     ins_op,
  output logic [7:0]     ins_set,
  output logic [2:0]     ins_way,
  output logic [167:0]   ins_data,
  input  logic [3:0]     ins_ready,

  output logic           ev_result,
  output logic           ev_insert,
  output logic           ev_reject,
  output logic           ev_duplicate,
  output logic           ev_filter_drop,

  input  logic           bist_en,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [1:0]     bist_pattern,
  input  logic           bist_check,
  input  logic [1:0]     bist_expect,
  input  logic           bist_clear,
  output logic [4:0]     bist_fail,

  input  logic           test_mode,
  input  logic           test_scan_en,

  input  logic           mis_ready,
  output logic           mis_valid,
  output logic [127:0]   mis_data,

  input  logic           res_valid,
  input  logic [191:0]   res_data,
  output logic           res_ready,

  input  logic           rel_ready,
  output logic           rel_valid,
  output logic [95:0]    rel_data
);

  logic traffic_clear;
  logic reserve_take;

  assign traffic_clear = !reset_n || bist_active;
  assign reserve_take = accept && !traffic_clear && !walk_active;

  // bist
  logic         bist_read_d1;
  logic         bist_scan_read_d1;
  logic [127:0] bist_word;
  logic [127:0] pending_capture;
  logic [31:0]  node_capture;
  logic [31:0]  free_capture;
  logic [31:0]  rare_capture;
  logic [27:0]  scan_capture;

  assign bist_word = pattern_word(bist_pattern);

  frc_miss_bist_compare u_bist_compare (
    .clk         (clk),
    .reset_n     (reset_n),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .read_d1     (bist_read_d1),
    .scan_read_d1(bist_scan_read_d1),
    .pending_word(pending_capture),
    .node_word   (node_capture),
    .free_word   (free_capture),
    .rare_word   (rare_capture),
    .scan_word   (scan_capture),
    .bist_fail   (bist_fail)
  );

  // descriptor store and decision
  localparam int ENTRIES = 16;

  logic         miss_read;
  logic [7:0]   miss_index;
  logic         read_is_miss;
  logic         read_is_result;
  logic [127:0] read_word;
  logic         read_entry_valid;
  logic         closing_hit;
  logic         closing_young;
  logic [7:0]   pool_node0;
  logic [7:0]   pool_node1;
  logic [ENTRIES-1:0] buffer_valid;
  logic         mis_load;
  logic [3:0]   mis_pointer;
  logic         store_credit_ok;
  logic         hit_return;
  logic         decide;
  logic         decide_miss;
  logic         allocate;
  logic         park;
  logic         send;
  logic [1:0]   pop_count;
  logic [7:0]   decide_index;
  logic [3:0]   decide_pointer;
  logic [103:0] decide_tuple;
  logic [7:0]   pending_head;
  logic [7:0]   pending_tail;
  logic [7:0]   park_node;
  logic [103:0] store_tuple [ENTRIES];
  logic [23:0]  store_handle [ENTRIES];
  logic [7:0]   store_index [ENTRIES];
  logic         node_write_valid;
  logic [7:0]   node_write_node;
  logic [31:0]  node_write_word;

  frc_miss_decision #(.ENTRIES(ENTRIES)) u_decision (
    .clk             (clk),
    .clear           (traffic_clear),
    .walk_active     (walk_active),
    .ports_open      (ports_open),
    .test_scan_en    (test_scan_en),
    .accept          (accept),
    .accept_tuple    (accept_tuple),
    .accept_handle   (accept_handle),
    .credit_ok       (store_credit_ok),
    .slot7_valid     (slot7_valid),
    .slot7_lookup    (slot7_lookup),
    .slot7_hit       (slot7_hit),
    .slot7_index     (slot7_index),
    .miss_read       (miss_read),
    .miss_index      (miss_index),
    .read_is_miss    (read_is_miss),
    .read_word       (read_word),
    .read_entry_valid(read_entry_valid),
    .closing_hit     (closing_hit),
    .closing_young   (closing_young),
    .pool_node0      (pool_node0),
    .pool_node1      (pool_node1),
    .buffer_valid    (buffer_valid),
    .mis_load        (mis_load),
    .mis_pointer     (mis_pointer),
    .hit_return      (hit_return),
    .decide          (decide),
    .decide_miss     (decide_miss),
    .allocate        (allocate),
    .park            (park),
    .send            (send),
    .pop_count       (pop_count),
    .decide_index    (decide_index),
    .decide_pointer  (decide_pointer),
    .decide_tuple    (decide_tuple),
    .pending_head    (pending_head),
    .pending_tail    (pending_tail),
    .park_node       (park_node),
    .store_tuple     (store_tuple),
    .store_handle    (store_handle),
    .store_index     (store_index),
    .node_write_valid(node_write_valid),
    .node_write_node (node_write_node),
    .node_write_word (node_write_word),
    .dec_valid       (dec_valid),
    .dec_code        (dec_code),
    .dec_handle      (dec_handle)
  );

  // pending table
  logic       pending_request;
  logic [7:0] pending_index;
  logic       pending_grant;
  logic       free_valid;
  logic [7:0] free_index;

  frc_miss_pending_table #(.ENTRIES(ENTRIES)) u_pending_table (
    .clk             (clk),
    .clear           (traffic_clear),
    .walk_active     (walk_active),
    .miss_read       (miss_read),
    .miss_index      (miss_index),
    .result_request  (pending_request),
    .result_index    (pending_index),
    .result_grant    (pending_grant),
    .read_is_miss    (read_is_miss),
    .read_is_result  (read_is_result),
    .read_word       (read_word),
    .read_entry_valid(read_entry_valid),
    .store_tuple     (store_tuple),
    .store_index     (store_index),
    .write_valid     (allocate || park),
    .write_pointer   (decide_pointer),
    .write_head      (pending_head),
    .write_tail      (pending_tail),
    .set_valid       (allocate),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .buffer_valid    (buffer_valid),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .bist_en         (bist_en),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_word),
    .bist_read_d1    (bist_read_d1),
    .capture_word    (pending_capture)
  );

  // free list
  logic       return_valid;
  logic [7:0] return_node;
  logic       node_credit_ok;

  frc_miss_free_list u_free_list (
    .clk           (clk),
    .clear         (traffic_clear),
    .walk_active   (walk_active),
    .walk_index    (walk_index),
    .reserve_take  (reserve_take),
    .hit_return    (hit_return),
    .miss_return   (decide && decide_miss),
    .pop_request   (pop_count),
    .pop_node0     (pool_node0),
    .pop_node1     (pool_node1),
    .return_valid  (return_valid),
    .return_node   (return_node),
    .credit_ok     (node_credit_ok),
    .free_nodes    (free_nodes),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_word[31:0]),
    .bist_read_d1  (bist_read_d1),
    .capture_word  (free_capture)
  );

  // node store
  logic       result_node_request;
  logic [7:0] result_node_address;
  logic       result_node_grant;
  logic       release_node_request;
  logic [7:0] release_node_address;
  logic       release_node_grant;

  frc_miss_node_store u_node_store (
    .clk            (clk),
    .clear          (traffic_clear),
    .write_valid    (node_write_valid),
    .write_node     (node_write_node),
    .write_word     (node_write_word),
    .result_request (result_node_request),
    .result_node    (result_node_address),
    .result_grant   (result_node_grant),
    .release_request(release_node_request),
    .release_node   (release_node_address),
    .release_grant  (release_node_grant),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_word[31:0]),
    .bist_read_d1   (bist_read_d1),
    .capture_word   (node_capture)
  );

  // miss fifo
  frc_miss_fifo #(.ENTRIES(ENTRIES)) u_fifo (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .clear       (traffic_clear),
    .test_scan_en(test_scan_en),
    .push_valid  (send),
    .push_pointer(decide_pointer),
    .store_tuple (store_tuple),
    .store_handle(store_handle),
    .mis_load    (mis_load),
    .mis_pointer (mis_pointer),
    .mis_ready   (mis_ready),
    .mis_valid   (mis_valid),
    .mis_data    (mis_data)
  );

  // configuration packets read their opcode, address and data from the store in cycle 9
  assign slot9_tuple = decide_tuple;

  // the store reserve covers the write buffer too, since each store entry has its own buffer entry
  assign reserve_ok = node_credit_ok && store_credit_ok;

  // filters
  logic         lookup_start;
  logic [103:0] lookup_tuple;
  logic         lookup_grant;
  logic         lookup_done;
  logic [7:0]   lookup_status;

  frc_miss_filters u_filters (
    .clk              (clk),
    .clear            (traffic_clear),
    .walk_active      (walk_active),
    .walk_index       (walk_index),
    .filter_enable    (filter_enable),
    .rare_window      (rare_window),
    .rare_threshold   (rare_threshold),
    .scan_threshold   (scan_threshold),
    .deny_list        (deny_list),
    .update_push      (send),
    .update_tuple     (decide_tuple),
    .ev_filter_drop   (ev_filter_drop),
    .lookup_start     (lookup_start),
    .lookup_tuple     (lookup_tuple),
    .lookup_grant     (lookup_grant),
    .lookup_done      (lookup_done),
    .lookup_status    (lookup_status),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_rare_wdata  (bist_word[31:0]),
    .bist_scan_wdata  (bist_word[27:0]),
    .bist_rare_read_d1(bist_read_d1),
    .bist_scan_read_d1(bist_scan_read_d1),
    .rare_capture     (rare_capture),
    .scan_capture     (scan_capture)
  );

  // closing table
  logic        closing_full;
  logic [7:0]  closing_index;
  logic        closing_result_hit;
  logic        closing_duplicate;
  logic [23:0] closing_handle;
  logic [23:0] leave_handle;
  logic        closing_allocate;
  logic [55:0] closing_result;
  logic [7:0]  closing_class;
  logic [7:0]  closing_status;
  logic [7:0]  closing_head;
  logic [7:0]  closing_tail;
  logic [3:0]  entry_busy;
  logic [3:0]  entry_done;
  logic [7:0]  entry_index [4];
  logic [7:0]  entry_current [4];
  logic [7:0]  entry_tail [4];
  logic [55:0] entry_result [4];
  logic [7:0]  entry_class [4];
  logic [7:0]  entry_status [4];
  logic [3:0]  entry_older [4];
  logic        advance_valid;
  logic [1:0]  advance_entry;
  logic [7:0]  advance_node;
  logic        leave_valid;
  logic [1:0]  leave_entry;

  frc_miss_closing_table u_closing_table (
    .clk             (clk),
    .clear           (traffic_clear),
    .walk_active     (walk_active),
    .test_scan_en    (test_scan_en),
    .allocate        (closing_allocate),
    .allocate_index  (closing_index),
    .allocate_result (closing_result),
    .allocate_class  (closing_class),
    .allocate_status (closing_status),
    .allocate_head   (closing_head),
    .allocate_tail   (closing_tail),
    .allocate_handle (closing_handle),
    .full            (closing_full),
    .park_valid      (park),
    .park_index      (decide_index),
    .park_node       (park_node),
    .search_index    (decide_index),
    .search_hit      (closing_hit),
    .search_young    (closing_young),
    .result_index    (closing_index),
    .result_hit      (closing_result_hit),
    .result_handle   (closing_handle),
    .result_duplicate(closing_duplicate),
    .entry_busy      (entry_busy),
    .entry_done      (entry_done),
    .entry_index     (entry_index),
    .entry_current   (entry_current),
    .entry_tail      (entry_tail),
    .entry_result    (entry_result),
    .entry_class     (entry_class),
    .entry_status    (entry_status),
    .entry_older     (entry_older),
    .advance_valid   (advance_valid),
    .advance_entry   (advance_entry),
    .advance_node    (advance_node),
    .leave_valid     (leave_valid),
    .leave_entry     (leave_entry),
    .leave_handle    (leave_handle)
  );

  // result path and insert port
  logic         insert_load;
  logic [1:0]   insert_bank;
  logic [7:0]   insert_set;
  logic [167:0] insert_data;
  logic         insert_pending;
  logic         untracked_valid;
  logic [95:0]  untracked_packet;
  logic         untracked_taken;

  frc_miss_result_path u_result_path (
    .clk              (clk),
    .clear            (traffic_clear),
    .port_rst_n       (port_rst_n),
    .ports_open       (ports_open),
    .test_scan_en     (test_scan_en),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .ev_result        (ev_result),
    .ev_insert        (ev_insert),
    .ev_reject        (ev_reject),
    .ev_duplicate     (ev_duplicate),
    .pending_request  (pending_request),
    .pending_index    (pending_index),
    .pending_grant    (pending_grant),
    .read_is_result   (read_is_result),
    .read_word        (read_word),
    .read_entry_valid (read_entry_valid),
    .park_valid       (park),
    .park_index       (decide_index),
    .park_node        (park_node),
    .node_request     (result_node_request),
    .node_address     (result_node_address),
    .node_grant       (result_node_grant),
    .node_word        (node_capture),
    .lookup_start     (lookup_start),
    .lookup_tuple     (lookup_tuple),
    .lookup_grant     (lookup_grant),
    .lookup_done      (lookup_done),
    .lookup_status    (lookup_status),
    .closing_full     (closing_full),
    .closing_index    (closing_index),
    .closing_hit      (closing_result_hit),
    .closing_duplicate(closing_duplicate),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .free_handle      (leave_handle),
    .closing_allocate (closing_allocate),
    .closing_result   (closing_result),
    .closing_class    (closing_class),
    .closing_status   (closing_status),
    .closing_head     (closing_head),
    .closing_tail     (closing_tail),
    .closing_handle   (closing_handle),
    .ins_ready        (ins_ready),
    .insert_load      (insert_load),
    .insert_bank      (insert_bank),
    .insert_set       (insert_set),
    .insert_data      (insert_data),
    .insert_pending   (insert_pending),
    .untracked_valid  (untracked_valid),
    .untracked_packet (untracked_packet),
    .untracked_taken  (untracked_taken)
  );

  frc_miss_insert_port u_insert_port (
    .clk           (clk),
    .clear         (traffic_clear),
    .test_scan_en  (test_scan_en),
    .insert_load   (insert_load),
    .insert_bank   (insert_bank),
    .insert_set    (insert_set),
    .insert_data   (insert_data),
    .insert_pending(insert_pending),
    .raw_valid     (raw_valid),
    .raw_ready     (raw_ready),
    .raw_bank      (raw_bank),
    .raw_op        (raw_op),
    .raw_set       (raw_set),
    .raw_way       (raw_way),
    .raw_data      (raw_data),
    .ins_valid     (ins_valid),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready)
  );

  // release engine
  frc_miss_release u_release (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .clear           (traffic_clear),
    .test_scan_en    (test_scan_en),
    .entry_busy      (entry_busy),
    .entry_done      (entry_done),
    .entry_index     (entry_index),
    .entry_current   (entry_current),
    .entry_tail      (entry_tail),
    .entry_result    (entry_result),
    .entry_class     (entry_class),
    .entry_status    (entry_status),
    .entry_older     (entry_older),
    .advance_valid   (advance_valid),
    .advance_entry   (advance_entry),
    .advance_node    (advance_node),
    .leave_valid     (leave_valid),
    .leave_entry     (leave_entry),
    .node_request    (release_node_request),
    .node_address    (release_node_address),
    .node_grant      (release_node_grant),
    .node_word       (node_capture),
    .untracked_valid (untracked_valid),
    .untracked_packet(untracked_packet),
    .untracked_taken (untracked_taken),
    .return_valid    (return_valid),
    .return_node     (return_node),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .rel_ready       (rel_ready),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data)
  );

endmodule
