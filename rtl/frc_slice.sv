module frc_slice
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [159:0] hdr_data,
  output logic         hdr_ready,

  output logic         vrd_valid,
  output logic [95:0]  vrd_data,

  output logic         rel_valid,
  output logic [95:0]  rel_data,
  input  logic         rel_ready,

  output logic         mis_valid,
  output logic [127:0] mis_data,
  input  logic         mis_ready,

  input  logic         res_valid,
  input  logic [191:0] res_data,
  output logic         res_ready,

  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [49:0]  test_scan_in,
  output logic [49:0]  test_scan_out,
  input  logic         test_bist_en,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  localparam int SRAMS = 8 * WAYS + 5;

  // reset, walk and BIST state
  logic       reset_n;
  logic       walk_active;
  logic [7:0] walk_index;
  logic       walk_done;
  logic       ports_open;
  logic       bist_active;
  logic       bist_bus_idle;
  logic       bist_done;
  logic       bist_fail;
  logic [SRAMS-1:0] bist_result;

  // descriptor register and decode, cycle 0
  logic         desc_valid;
  logic [103:0] desc_tuple;
  logic [15:0]  desc_type;
  logic [23:0]  desc_handle;
  logic         desc_config;
  logic         config_error;
  logic         raw_read;
  logic [1:0]   raw_read_bank;
  logic [7:0]   raw_read_set;
  logic [2:0]   raw_read_way;
  logic         raw_read_kind;
  logic [1:0]   raw_read_slice;
  logic [1:0]   hash_bank;
  logic [7:0]   hash_index;

  // pair lookup registers, cycle 1
  logic [1:0][1:0]   pair_valid;
  logic [1:0]        pair_raw;
  logic [1:0][7:0]   pair_set;
  logic [1:0][103:0] pair_tuple;
  logic [1:0][2:0]   pair_way;
  logic [1:0]        pair_kind;
  logic [1:0][1:0]   pair_slice;

  // bank responses, cycle 7
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hit;
  logic [3:0][55:0] rsp_result;
  logic [3:0][7:0]  rsp_class;
  logic [3:0]       rsp_ecc_corr;
  logic [3:0]       rsp_ecc_uncorr;

  // slot pipeline taps
  logic         slot7_valid;
  logic         slot7_lookup;
  logic         slot7_hit;
  logic [7:0]   slot7_index;
  logic         ecc_corr;
  logic         ecc_uncorr;
  logic         slot10_valid;
  logic         slot10_lookup;
  logic         slot10_error;
  logic         slot10_counter_read;
  logic [3:0]   slot10_counter_index;
  logic         slot10_clear;
  logic         slot10_hit;
  logic [55:0]  slot10_result;
  logic [7:0]   slot10_class;

  // miss handler
  logic         reserve_ok;
  logic         dec_valid;
  logic [7:0]   dec_code;
  logic [23:0]  dec_handle;
  logic [8:0]   free_nodes;
  logic [3:0]   filter_enable;
  logic [15:0]  rare_window;
  logic [11:0]  rare_threshold;
  logic [7:0]   scan_threshold;
  logic [8*18-1:0] deny_list;
  logic         raw_valid;
  logic         raw_ready;
  logic [1:0]   raw_bank;
  logic [1:0]   raw_op;
  logic [7:0]   raw_set;
  logic [2:0]   raw_way;
  logic [127:0] raw_data;
  logic [3:0]   ins_valid;
  logic [1:0]   ins_op;
  logic [7:0]   ins_set;
  logic [2:0]   ins_way;
  logic [167:0] ins_data;
  logic [3:0]   ins_ready;
  logic [3:0]   ins_wait;
  logic         ev_result;
  logic         ev_insert;
  logic         ev_reject;
  logic         ev_duplicate;
  logic         ev_filter_drop;
  logic [4:0]   handler_fail;

  // BIST bus
  logic             bist_en;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [1:0]       bist_pattern;
  logic             bist_check;
  logic [1:0]       bist_expect;
  logic             bist_clear;
  logic [1:0]       pair_bist_en;
  logic [1:0]       pair_bist_ce;
  logic [1:0]       pair_bist_we;
  logic [1:0][7:0]  pair_bist_addr;
  logic [1:0][1:0]  pair_bist_pattern;
  logic [1:0]       pair_bist_check;
  logic [1:0][1:0]  pair_bist_expect;
  logic [1:0]       pair_bist_clear;
  logic [3:0][2*WAYS-1:0] bank_fail;

  // register access, cycle 9
  logic         access_valid;
  logic         access_error;
  logic [103:0] access_tuple;
  logic         access_counter_read;
  logic [3:0]   access_counter_index;
  logic         access_clear;
  logic [55:0]  access_read_data;
  logic [31:0]  access_value;
  logic         lookup_counted;
  logic         config_counted;

  // counters
  logic        verdict_hit;
  logic        verdict_miss;
  logic        verdict_parked;
  logic        verdict_untracked;
  logic        verdict_clear;
  logic        verdict_read;
  logic [31:0] verdict_value;

  frc_front_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .bist_bus_idle(bist_bus_idle),
    .reset_n      (reset_n),
    .walk_active  (walk_active),
    .walk_index   (walk_index),
    .walk_done    (walk_done),
    .ports_open   (ports_open)
  );

  frc_front_header u_header (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .walk_done  (walk_done),
    .bist_active(bist_active),
    .reserve_ok (reserve_ok),
    .ins_wait   (ins_wait),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .desc_valid (desc_valid),
    .desc_tuple (desc_tuple),
    .desc_type  (desc_type),
    .desc_handle(desc_handle)
  );

  frc_front_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .bist_active   (bist_active),
    .desc_valid    (desc_valid),
    .desc_tuple    (desc_tuple),
    .desc_type     (desc_type),
    .desc_config   (desc_config),
    .config_error  (config_error),
    .raw_read      (raw_read),
    .raw_read_bank (raw_read_bank),
    .raw_read_set  (raw_read_set),
    .raw_read_way  (raw_read_way),
    .raw_read_kind (raw_read_kind),
    .raw_read_slice(raw_read_slice),
    .access_valid  (access_valid),
    .access_error  (access_error),
    .access_tuple  (access_tuple),
    .counter_read  (access_counter_read),
    .counter_index (access_counter_index),
    .counter_clear (access_clear),
    .read_data     (access_read_data),
    .walk_done     (walk_done),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (bist_result),
    .free_nodes    (free_nodes),
    .filter_enable (filter_enable),
    .rare_window   (rare_window),
    .rare_threshold(rare_threshold),
    .scan_threshold(scan_threshold),
    .deny_list     (deny_list),
    .raw_valid     (raw_valid),
    .raw_ready     (raw_ready),
    .raw_bank      (raw_bank),
    .raw_op        (raw_op),
    .raw_set       (raw_set),
    .raw_way       (raw_way),
    .raw_data      (raw_data)
  );

  frc_front_hash u_hash (
    .clk           (clk),
    .reset_n       (reset_n),
    .bist_active   (bist_active),
    .desc_valid    (desc_valid),
    .desc_config   (desc_config),
    .desc_tuple    (desc_tuple),
    .raw_read      (raw_read),
    .raw_read_bank (raw_read_bank),
    .raw_read_set  (raw_read_set),
    .raw_read_way  (raw_read_way),
    .raw_read_kind (raw_read_kind),
    .raw_read_slice(raw_read_slice),
    .hash_bank     (hash_bank),
    .hash_index    (hash_index),
    .pair_valid    (pair_valid),
    .pair_raw      (pair_raw),
    .pair_set      (pair_set),
    .pair_tuple    (pair_tuple),
    .pair_way      (pair_way),
    .pair_kind     (pair_kind),
    .pair_slice    (pair_slice)
  );

  frc_front_slots u_slots (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bist_active         (bist_active),
    .ports_open          (ports_open),
    .desc_valid          (desc_valid),
    .desc_config         (desc_config),
    .hash_bank           (hash_bank),
    .hash_index          (hash_index),
    .raw_read            (raw_read),
    .raw_read_bank       (raw_read_bank),
    .config_error        (config_error),
    .rsp_valid           (rsp_valid),
    .rsp_hit             (rsp_hit),
    .rsp_result          (rsp_result),
    .rsp_class           (rsp_class),
    .rsp_ecc_corr        (rsp_ecc_corr),
    .rsp_ecc_uncorr      (rsp_ecc_uncorr),
    .slot7_valid         (slot7_valid),
    .slot7_lookup        (slot7_lookup),
    .slot7_hit           (slot7_hit),
    .slot7_index         (slot7_index),
    .access_valid        (access_valid),
    .access_error        (access_error),
    .lookup_counted      (lookup_counted),
    .config_counted      (config_counted),
    .ecc_corr            (ecc_corr),
    .ecc_uncorr          (ecc_uncorr),
    .access_data         (access_read_data | {24'd0, access_value}),
    .access_counter_read (access_counter_read),
    .access_counter_index(access_counter_index),
    .access_clear        (access_clear),
    .slot10_valid        (slot10_valid),
    .slot10_lookup       (slot10_lookup),
    .slot10_error        (slot10_error),
    .slot10_counter_read (slot10_counter_read),
    .slot10_counter_index(slot10_counter_index),
    .slot10_clear        (slot10_clear),
    .slot10_hit          (slot10_hit),
    .slot10_result       (slot10_result),
    .slot10_class        (slot10_class)
  );

  frc_front_verdict u_verdict (
    .clk                (clk),
    .reset_n            (reset_n),
    .ports_open         (ports_open),
    .slot10_valid       (slot10_valid),
    .slot10_lookup      (slot10_lookup),
    .slot10_error       (slot10_error),
    .slot10_counter_read(slot10_counter_read),
    .slot10_clear       (slot10_clear),
    .slot10_hit         (slot10_hit),
    .slot10_result      (slot10_result),
    .slot10_class       (slot10_class),
    .counter_value      (verdict_value),
    .counter_read       (verdict_read),
    .dec_valid          (dec_valid),
    .dec_code           (dec_code),
    .dec_handle         (dec_handle),
    .verdict_hit        (verdict_hit),
    .verdict_miss       (verdict_miss),
    .verdict_parked     (verdict_parked),
    .verdict_untracked  (verdict_untracked),
    .verdict_clear      (verdict_clear),
    .vrd_valid          (vrd_valid),
    .vrd_data           (vrd_data)
  );

  frc_front_counters u_counters (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_counted   (lookup_counted),
    .config_counted   (config_counted),
    .ecc_corr         (ecc_corr),
    .ecc_uncorr       (ecc_uncorr),
    .access_clear     (access_clear),
    .verdict_hit      (verdict_hit),
    .verdict_miss     (verdict_miss),
    .verdict_parked   (verdict_parked),
    .verdict_untracked(verdict_untracked),
    .verdict_clear    (verdict_clear),
    .ev_result        (ev_result),
    .ev_insert        (ev_insert),
    .ev_reject        (ev_reject),
    .ev_duplicate     (ev_duplicate),
    .ev_filter_drop   (ev_filter_drop),
    .access_read      (access_valid && access_counter_read),
    .access_index     (access_counter_index),
    .access_value     (access_value),
    .verdict_read     (verdict_read),
    .verdict_index    (slot10_counter_index),
    .verdict_value    (verdict_value)
  );

  frc_front_bist u_bist (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_bist_en(test_bist_en),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .pair_en     (pair_bist_en),
    .pair_ce     (pair_bist_ce),
    .pair_we     (pair_bist_we),
    .pair_addr   (pair_bist_addr),
    .pair_pattern(pair_bist_pattern),
    .pair_check  (pair_bist_check),
    .pair_expect (pair_bist_expect),
    .pair_clear  (pair_bist_clear),
    .bus_idle    (bist_bus_idle),
    .bank_fail   (bank_fail),
    .handler_fail(handler_fail),
    .bist_result (bist_result),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  assign test_bist_done = bist_done;
  assign test_bist_fail = bist_fail;
  assign test_scan_out[49:40] = 10'd0;

  // banks, each driven by the lookup and BIST registers of its pair
  frc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lkp_valid     (pair_valid[0][0]),
    .lkp_raw       (pair_raw[0]),
    .lkp_set       (pair_set[0]),
    .lkp_tuple     (pair_tuple[0]),
    .lkp_way       (pair_way[0]),
    .lkp_kind      (pair_kind[0]),
    .lkp_slice     (pair_slice[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_hit       (rsp_hit[0]),
    .rsp_result    (rsp_result[0]),
    .rsp_class     (rsp_class[0]),
    .rsp_ecc_corr  (rsp_ecc_corr[0]),
    .rsp_ecc_uncorr(rsp_ecc_uncorr[0]),
    .ins_valid     (ins_valid[0]),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready[0]),
    .ins_wait      (ins_wait[0]),
    .clr_valid     (walk_active),
    .clr_set       (walk_index),
    .bist_en       (pair_bist_en[0]),
    .bist_ce       (pair_bist_ce[0]),
    .bist_we       (pair_bist_we[0]),
    .bist_addr     (pair_bist_addr[0]),
    .bist_pattern  (pair_bist_pattern[0]),
    .bist_check    (pair_bist_check[0]),
    .bist_expect   (pair_bist_expect[0]),
    .bist_clear    (pair_bist_clear[0]),
    .bist_fail     (bank_fail[0]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[9:0]),
    .test_scan_out (test_scan_out[9:0])
  );

  frc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lkp_valid     (pair_valid[1][0]),
    .lkp_raw       (pair_raw[1]),
    .lkp_set       (pair_set[1]),
    .lkp_tuple     (pair_tuple[1]),
    .lkp_way       (pair_way[1]),
    .lkp_kind      (pair_kind[1]),
    .lkp_slice     (pair_slice[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_hit       (rsp_hit[1]),
    .rsp_result    (rsp_result[1]),
    .rsp_class     (rsp_class[1]),
    .rsp_ecc_corr  (rsp_ecc_corr[1]),
    .rsp_ecc_uncorr(rsp_ecc_uncorr[1]),
    .ins_valid     (ins_valid[1]),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready[1]),
    .ins_wait      (ins_wait[1]),
    .clr_valid     (walk_active),
    .clr_set       (walk_index),
    .bist_en       (pair_bist_en[1]),
    .bist_ce       (pair_bist_ce[1]),
    .bist_we       (pair_bist_we[1]),
    .bist_addr     (pair_bist_addr[1]),
    .bist_pattern  (pair_bist_pattern[1]),
    .bist_check    (pair_bist_check[1]),
    .bist_expect   (pair_bist_expect[1]),
    .bist_clear    (pair_bist_clear[1]),
    .bist_fail     (bank_fail[1]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[19:10]),
    .test_scan_out (test_scan_out[19:10])
  );

  frc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lkp_valid     (pair_valid[0][1]),
    .lkp_raw       (pair_raw[0]),
    .lkp_set       (pair_set[0]),
    .lkp_tuple     (pair_tuple[0]),
    .lkp_way       (pair_way[0]),
    .lkp_kind      (pair_kind[0]),
    .lkp_slice     (pair_slice[0]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_hit       (rsp_hit[2]),
    .rsp_result    (rsp_result[2]),
    .rsp_class     (rsp_class[2]),
    .rsp_ecc_corr  (rsp_ecc_corr[2]),
    .rsp_ecc_uncorr(rsp_ecc_uncorr[2]),
    .ins_valid     (ins_valid[2]),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready[2]),
    .ins_wait      (ins_wait[2]),
    .clr_valid     (walk_active),
    .clr_set       (walk_index),
    .bist_en       (pair_bist_en[0]),
    .bist_ce       (pair_bist_ce[0]),
    .bist_we       (pair_bist_we[0]),
    .bist_addr     (pair_bist_addr[0]),
    .bist_pattern  (pair_bist_pattern[0]),
    .bist_check    (pair_bist_check[0]),
    .bist_expect   (pair_bist_expect[0]),
    .bist_clear    (pair_bist_clear[0]),
    .bist_fail     (bank_fail[2]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[29:20]),
    .test_scan_out (test_scan_out[29:20])
  );

  frc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lkp_valid     (pair_valid[1][1]),
    .lkp_raw       (pair_raw[1]),
    .lkp_set       (pair_set[1]),
    .lkp_tuple     (pair_tuple[1]),
    .lkp_way       (pair_way[1]),
    .lkp_kind      (pair_kind[1]),
    .lkp_slice     (pair_slice[1]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_hit       (rsp_hit[3]),
    .rsp_result    (rsp_result[3]),
    .rsp_class     (rsp_class[3]),
    .rsp_ecc_corr  (rsp_ecc_corr[3]),
    .rsp_ecc_uncorr(rsp_ecc_uncorr[3]),
    .ins_valid     (ins_valid[3]),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready[3]),
    .ins_wait      (ins_wait[3]),
    .clr_valid     (walk_active),
    .clr_set       (walk_index),
    .bist_en       (pair_bist_en[1]),
    .bist_ce       (pair_bist_ce[1]),
    .bist_we       (pair_bist_we[1]),
    .bist_addr     (pair_bist_addr[1]),
    .bist_pattern  (pair_bist_pattern[1]),
    .bist_check    (pair_bist_check[1]),
    .bist_expect   (pair_bist_expect[1]),
    .bist_clear    (pair_bist_clear[1]),
    .bist_fail     (bank_fail[3]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[39:30]),
    .test_scan_out (test_scan_out[39:30])
  );

  frc_miss_handler u_miss_handler (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_rst_n    (rst_n),
    .ports_open    (ports_open),
    .walk_active   (walk_active),
    .walk_index    (walk_index),
    .bist_active   (bist_active),
    .accept        (desc_valid),
    .accept_tuple  (desc_tuple),
    .accept_handle (desc_handle),
    .reserve_ok    (reserve_ok),
    .slot7_valid   (slot7_valid),
    .slot7_lookup  (slot7_lookup),
    .slot7_hit     (slot7_hit),
    .slot7_index   (slot7_index),
    .slot9_tuple   (access_tuple),
    .dec_valid     (dec_valid),
    .dec_code      (dec_code),
    .dec_handle    (dec_handle),
    .filter_enable (filter_enable),
    .rare_window   (rare_window),
    .rare_threshold(rare_threshold),
    .scan_threshold(scan_threshold),
    .deny_list     (deny_list),
    .free_nodes    (free_nodes),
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
    .ins_ready     (ins_ready),
    .ev_result     (ev_result),
    .ev_insert     (ev_insert),
    .ev_reject     (ev_reject),
    .ev_duplicate  (ev_duplicate),
    .ev_filter_drop(ev_filter_drop),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (handler_fail),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .mis_ready     (mis_ready),
    .mis_valid     (mis_valid),
    .mis_data      (mis_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .rel_ready     (rel_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data)
  );

endmodule
