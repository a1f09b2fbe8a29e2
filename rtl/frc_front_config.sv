module frc_front_config
  import frc_pkg::*;
#(
  parameter int SRAMS = 8 * WAYS + 5
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               bist_active,

  // decode of the descriptor register, registered by the hash and slot stages
  input  logic               desc_valid,
  input  logic [103:0]       desc_tuple,
  input  logic [15:0]        desc_type,
  output logic               desc_config,
  output logic               config_error,
  output logic               raw_read,
  output logic [1:0]         raw_read_bank,
  output logic [7:0]         raw_read_set,
  output logic [2:0]         raw_read_way,
  output logic               raw_read_kind,
  output logic [1:0]         raw_read_slice,

  // register access of cycle 9, from the descriptor store
  input  logic               access_valid,
  input  logic               access_error,
  input  logic [103:0]       access_tuple,
  output logic               counter_read,
  output logic [3:0]         counter_index,
  output logic               counter_clear,
  output logic [55:0]        read_data,

  // status
  input  logic               walk_done,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic [SRAMS-1:0]   bist_result,
  input  logic [8:0]         free_nodes,

  // filter settings
  output logic [3:0]         filter_enable,
  output logic [15:0]        rare_window,
  output logic [11:0]        rare_threshold,
  output logic [7:0]         scan_threshold,
  output logic [8*18-1:0]    deny_list,

  // raw write requests
  output logic               raw_valid,
  input  logic               raw_ready,
  output logic [1:0]         raw_bank,
  output logic [1:0]         raw_op,
  output logic [7:0]         raw_set,
  output logic [2:0]         raw_way,
  output logic [127:0]       raw_data
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0002;
  localparam logic [15:0] ADDR_FILTER_CTRL = 16'h0003;
  localparam logic [15:0] ADDR_RARE_CFG = 16'h0004;
  localparam logic [15:0] ADDR_SCAN_CFG = 16'h0005;
  localparam logic [15:0] ADDR_CNT_CLEAR = 16'h001F;
  localparam logic [15:0] ADDR_RAW_ADDR = 16'h0020;
  localparam logic [15:0] ADDR_RAW_DATA0 = 16'h0021;
  localparam logic [15:0] ADDR_RAW_DATA1 = 16'h0022;
  localparam logic [15:0] ADDR_RAW_DATA2 = 16'h0023;
  localparam logic [15:0] ADDR_RAW_WRITE = 16'h0024;
  localparam logic [15:0] ADDR_RAW_READ0 = 16'h0028;
  localparam logic [15:0] ADDR_RAW_READ1 = 16'h0029;
  localparam logic [15:0] ADDR_RAW_READ2 = 16'h002A;

  localparam logic [55:0] ID_VALUE = 56'h00000046524301;
  localparam int COUNTERS = 13;

  logic        raw_busy;
  logic [13:0] raw_addr_early;

  logic [3:0]  filter_ctrl_reg;
  logic [27:0] rare_cfg_reg;
  logic [7:0]  scan_cfg_reg;
  logic [17:0] deny_reg [8];
  logic [13:0] raw_addr_reg;
  logic [55:0] raw_data0_reg;
  logic [55:0] raw_data1_reg;
  logic [15:0] raw_data2_reg;

  // acceptance decode
  logic [7:0]  opcode;
  logic [15:0] address;
  logic        opcode_read;
  logic        opcode_write;
  logic        readable;
  logic        writable;
  logic        raw_register;
  logic        early_enable;

  assign opcode = desc_tuple[103:96];
  assign address = desc_tuple[87:72];
  assign desc_config = desc_type == CONFIG_TYPE;
  assign opcode_read = opcode == OPCODE_READ;
  assign opcode_write = opcode == OPCODE_WRITE;

  always_comb begin
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_FILTER_CTRL, ADDR_RARE_CFG, ADDR_SCAN_CFG, ADDR_RAW_ADDR,
      ADDR_RAW_DATA0, ADDR_RAW_DATA1, ADDR_RAW_DATA2, ADDR_RAW_READ0, ADDR_RAW_READ1, ADDR_RAW_READ2:
        readable = 1'b1;
      default: readable = address[15:3] == 13'h0001 || address[15:4] == 12'h001 && address[3:0] < 4'(COUNTERS);
    endcase
  end

  always_comb begin
    case (address)
      ADDR_FILTER_CTRL, ADDR_RARE_CFG, ADDR_SCAN_CFG, ADDR_CNT_CLEAR, ADDR_RAW_ADDR, ADDR_RAW_DATA0, ADDR_RAW_DATA1,
      ADDR_RAW_DATA2, ADDR_RAW_WRITE:
        writable = 1'b1;
      default: writable = address[15:3] == 13'h0001;
    endcase
  end

  // While a raw write is pending, a write to any of the registers that feed it is answered config error and
  // dropped, because the lookup pipeline cannot stall and the request is read from those registers. The write
  // counts as pending from its acceptance, so that the refusal can be decided here and carried with the slot.
  assign raw_register = opcode_write && address inside {ADDR_RAW_ADDR, ADDR_RAW_DATA0, ADDR_RAW_DATA1, ADDR_RAW_DATA2,
                                                         ADDR_RAW_WRITE};
  assign config_error = !(opcode_read && readable || opcode_write && writable) || raw_register && raw_busy;
  assign raw_read = desc_config && opcode_read && address[15:2] == 14'h000A && address[1:0] != 2'd3;
  assign raw_read_slice = address[1:0];
  assign early_enable = desc_valid && desc_config && !config_error;

  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      raw_busy <= 1'b0;
    end else if (early_enable && opcode_write && address == ADDR_RAW_WRITE) begin
      raw_busy <= 1'b1;
    end else if (raw_valid && raw_ready) begin
      raw_busy <= 1'b0;
    end
  end

  // The raw-read slot goes to the bank in cycle 1, so it reads its own copy of RAW_ADDR, written at acceptance.
  // BIST drops the slots in flight, and the copy then takes the register's value again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_addr_early <= '0;
    end else if (bist_active) begin
      raw_addr_early <= raw_addr_reg;
    end else if (early_enable && opcode_write && address == ADDR_RAW_ADDR) begin
      raw_addr_early <= desc_tuple[29:16];
    end
  end

  assign raw_read_bank = raw_addr_early[13:12];
  assign raw_read_set = raw_addr_early[7:0];
  assign raw_read_way = raw_addr_early[10:8];
  assign raw_read_kind = raw_addr_early[11];

  // register access, cycle 9
  logic [7:0]  access_opcode;
  logic [15:0] access_address;
  logic [55:0] write_data;
  logic        access_read;
  logic        deny_address;
  logic        write_enable;

  assign access_opcode = access_tuple[103:96];
  assign access_address = access_tuple[87:72];
  assign write_data = access_tuple[71:16];
  assign access_read = access_opcode == OPCODE_READ;
  assign deny_address = access_address[15:3] == 13'h0001;
  assign write_enable = access_valid && !access_error && access_opcode == OPCODE_WRITE;

  assign counter_read = access_read && access_address[15:4] == 12'h001;
  assign counter_index = access_address[3:0];
  assign counter_clear = write_enable && access_address == ADDR_CNT_CLEAR;

  // a write answers zero
  always_comb begin
    read_data = '0;
    if (access_read && deny_address) begin
      read_data[17:0] = deny_reg[access_address[2:0]];
    end else if (access_read) begin
      case (access_address)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_STATUS: begin
          read_data[0] = walk_done;
          read_data[1] = bist_done;
          read_data[2] = bist_fail;
          read_data[24:16] = free_nodes;
        end
        ADDR_BIST_RESULT: begin
          read_data[SRAMS-1:0] = bist_result;
          read_data[SRAMS] = bist_done;
        end
        ADDR_FILTER_CTRL: read_data[3:0] = filter_ctrl_reg;
        ADDR_RARE_CFG: read_data[27:0] = rare_cfg_reg;
        ADDR_SCAN_CFG: read_data[7:0] = scan_cfg_reg;
        ADDR_RAW_ADDR: read_data[13:0] = raw_addr_reg;
        ADDR_RAW_DATA0: read_data = raw_data0_reg;
        ADDR_RAW_DATA1: read_data = raw_data1_reg;
        ADDR_RAW_DATA2: read_data[15:0] = raw_data2_reg;
        default: ;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_ctrl_reg <= 4'b0011;
      rare_cfg_reg <= {12'd2, 16'd512};
      scan_cfg_reg <= 8'd16;
      deny_reg[0] <= {1'b1, 1'b0, 16'd1433};
      deny_reg[1] <= {1'b1, 1'b1, 16'd6000};
      deny_reg[2] <= {1'b1, 1'b1, 16'd1434};
      deny_reg[3] <= {1'b1, 1'b1, 16'd3306};
      deny_reg[4] <= '0;
      deny_reg[5] <= '0;
      deny_reg[6] <= '0;
      deny_reg[7] <= '0;
      raw_addr_reg <= '0;
      raw_data0_reg <= '0;
      raw_data1_reg <= '0;
      raw_data2_reg <= '0;
    end else if (write_enable) begin
      if (deny_address) begin
        deny_reg[access_address[2:0]] <= write_data[17:0];
      end
      case (access_address)
        ADDR_FILTER_CTRL: filter_ctrl_reg <= write_data[3:0];
        ADDR_RARE_CFG: rare_cfg_reg <= write_data[27:0];
        ADDR_SCAN_CFG: scan_cfg_reg <= write_data[7:0];
        ADDR_RAW_ADDR: raw_addr_reg <= write_data[13:0];
        ADDR_RAW_DATA0: raw_data0_reg <= write_data;
        ADDR_RAW_DATA1: raw_data1_reg <= write_data;
        ADDR_RAW_DATA2: raw_data2_reg <= write_data[15:0];
        default: ;
      endcase
    end
  end

  assign filter_enable = filter_ctrl_reg;
  assign rare_window = rare_cfg_reg[15:0];
  assign rare_threshold = rare_cfg_reg[27:16];
  assign scan_threshold = scan_cfg_reg;

  for (genvar entry = 0; entry < 8; entry++) begin : g_deny
    assign deny_list[18*entry+:18] = deny_reg[entry];
  end

  // raw write request, read from the registers while it is pending
  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      raw_valid <= 1'b0;
    end else if (write_enable && access_address == ADDR_RAW_WRITE) begin
      raw_valid <= 1'b1;
    end else if (raw_ready) begin
      raw_valid <= 1'b0;
    end
  end

  assign raw_bank = raw_addr_reg[13:12];
  assign raw_op = raw_addr_reg[11] ? INS_RAW_RESULT : INS_RAW_TAG;
  assign raw_set = raw_addr_reg[7:0];
  assign raw_way = raw_addr_reg[10:8];
  assign raw_data = {raw_data2_reg, raw_data1_reg, raw_data0_reg};

endmodule
