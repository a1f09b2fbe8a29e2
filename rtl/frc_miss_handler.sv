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
  output logic           reserve_ok,

  input  logic           slot7_valid,
  input  logic           slot7_lookup,
  input  logic           slot7_hit,
  input  logic [7:0]     slot7_index,
  input  logic [103:0]   slot7_tuple,
  input  logic [23:0]    slot7_handle,
  output logic           dec_valid,
  output logic [7:0]     dec_code,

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

  // outputs held inactive until the units are connected
  assign reserve_ok = 1'b0;
  assign dec_valid = 1'b0;
  assign dec_code = CODE_MISS;
  assign free_nodes = '0;
  assign raw_ready = 1'b0;
  assign ins_valid = '0;
  assign ins_op = INS_INSERT;
  assign ins_set = '0;
  assign ins_way = '0;
  assign ins_data = '0;
  assign ev_result = 1'b0;
  assign ev_insert = 1'b0;
  assign ev_reject = 1'b0;
  assign ev_filter_drop = 1'b0;
  assign bist_fail = '0;
  assign mis_valid = 1'b0;
  assign mis_data = '0;
  assign res_ready = 1'b0;
  assign rel_valid = 1'b0;
  assign rel_data = '0;

endmodule
