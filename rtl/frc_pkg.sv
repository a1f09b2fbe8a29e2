package frc_pkg;

  // sizing
  parameter int WAYS = 4;
  parameter int BANKS = 4;
  parameter int SETS = 256;
  parameter int TUPLE_BITS = 104;
  parameter int RESULT_BITS = 56;
  parameter int CLASS_BITS = 8;
  parameter int HANDLE_BITS = 24;

  // descriptor type of a configuration packet
  parameter logic [15:0] CONFIG_TYPE = 16'h88B5;

  // verdict codes
  parameter logic [7:0] CODE_HIT = 8'h01;
  parameter logic [7:0] CODE_MISS = 8'h02;
  parameter logic [7:0] CODE_PARKED = 8'h03;
  parameter logic [7:0] CODE_UNTRACKED = 8'h04;
  parameter logic [7:0] CODE_CONFIG = 8'h05;
  parameter logic [7:0] CODE_CONFIG_ERROR = 8'h06;

  // release status
  parameter logic [7:0] STATUS_CACHED = 8'h01;
  parameter logic [7:0] STATUS_UNTRACKED = 8'h02;
  parameter logic [7:0] STATUS_REJECT_DNS = 8'h11;
  parameter logic [7:0] STATUS_REJECT_DENY = 8'h12;
  parameter logic [7:0] STATUS_REJECT_RARE = 8'h13;
  parameter logic [7:0] STATUS_REJECT_SCAN = 8'h14;

  // bank insert port operations
  parameter logic [1:0] INS_INSERT = 2'd0;
  parameter logic [1:0] INS_RAW_TAG = 2'd1;
  parameter logic [1:0] INS_RAW_RESULT = 2'd2;

  // BIST data patterns
  parameter logic [1:0] PATTERN_ZEROS = 2'd0;
  parameter logic [1:0] PATTERN_ONES = 2'd1;
  parameter logic [1:0] PATTERN_A = 2'd2;
  parameter logic [1:0] PATTERN_B = 2'd3;

  // pattern A has ones in odd bits, pattern B in even bits
  function automatic logic [127:0] pattern_word(input logic [1:0] pattern);
    logic [127:0] word;
    case (pattern)
      PATTERN_ZEROS: word = '0;
      PATTERN_ONES: word = '1;
      PATTERN_A: word = {64{2'b10}};
      default: word = {64{2'b01}};
    endcase
    return word;
  endfunction

endpackage
