module frc_front_unit_tb;
  import frc_pkg::*;

  localparam int SRAMS = 8 * WAYS + 5;
  localparam int MARCH_CYCLES = 14 * 256;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // inputs change 1 time unit after an edge and are sampled at the next one
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // reset, header and BIST units, wired as in the top
  logic         rst_n = 1'b0;
  logic         test_bist_en = 1'b0;
  logic         reserve_ok = 1'b1;
  logic [3:0]   ins_wait = 4'b0000;
  logic         hdr_valid = 1'b0;
  logic [159:0] hdr_data = '0;
  logic [8*WAYS-1:0] bank_fail = '0;
  logic [4:0]   handler_fail = '0;

  logic         reset_n;
  logic         walk_active;
  logic [7:0]   walk_index;
  logic         walk_done;
  logic         ports_open;
  logic         bist_active;
  logic         bus_idle;
  logic         hdr_ready;
  logic         desc_valid;
  logic [103:0] desc_tuple;
  logic [15:0]  desc_type;
  logic [23:0]  desc_handle;

  logic             bist_en;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [1:0]       bist_pattern;
  logic             bist_check;
  logic [1:0]       bist_expect;
  logic             bist_clear;
  logic [1:0]       pair_en;
  logic [1:0]       pair_ce;
  logic [1:0]       pair_we;
  logic [1:0][7:0]  pair_addr;
  logic [1:0][1:0]  pair_pattern;
  logic [1:0]       pair_check;
  logic [1:0][1:0]  pair_expect;
  logic [1:0]       pair_clear;
  logic [SRAMS-1:0] bist_result;
  logic             bist_done;
  logic             bist_fail;

  frc_front_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .bist_bus_idle(bus_idle),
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
    .pair_en     (pair_en),
    .pair_ce     (pair_ce),
    .pair_we     (pair_we),
    .pair_addr   (pair_addr),
    .pair_pattern(pair_pattern),
    .pair_check  (pair_check),
    .pair_expect (pair_expect),
    .pair_clear  (pair_clear),
    .bus_idle    (bus_idle),
    .bank_fail   (bank_fail),
    .handler_fail(handler_fail),
    .bist_result (bist_result),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // configuration unit, fed directly by the testbench
  logic         config_valid = 1'b0;
  logic [103:0] config_tuple = '0;
  logic [15:0]  config_type = '0;
  logic [8:0]   free_nodes = 9'h1A5;
  logic [SRAMS-1:0] status_result = SRAMS'(37'h10_0000_0021);
  logic         raw_ready = 1'b0;

  logic         desc_config;
  logic         config_error;
  logic         raw_read;
  logic [1:0]   raw_read_bank;
  logic [7:0]   raw_read_set;
  logic [2:0]   raw_read_way;
  logic         raw_read_kind;
  logic [1:0]   raw_read_slice;
  logic         access_follows = 1'b1;
  logic         access_alone = 1'b0;
  logic [103:0] access_alone_tuple = '0;
  logic         access_valid;
  logic         access_error;
  logic [103:0] access_tuple;
  logic         counter_read;
  logic [3:0]   counter_index;
  logic         counter_clear;
  logic [55:0]  read_data;
  logic [3:0]   filter_enable;
  logic [15:0]  rare_window;
  logic [11:0]  rare_threshold;
  logic [7:0]   scan_threshold;
  logic [8*18-1:0] deny_list;
  logic         raw_valid;
  logic [1:0]   raw_bank;
  logic [1:0]   raw_op;
  logic [7:0]   raw_set;
  logic [2:0]   raw_way;
  logic [127:0] raw_data;

  // the access of cycle 9 follows the acceptance in the same cycle, unless a test drives it alone
  assign access_valid = access_follows ? config_valid && desc_config : access_alone;
  assign access_error = access_follows ? config_error : 1'b0;
  assign access_tuple = access_follows ? config_tuple : access_alone_tuple;

  frc_front_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .bist_active   (bist_active),
    .desc_valid    (config_valid),
    .desc_tuple    (config_tuple),
    .desc_type     (config_type),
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
    .counter_read  (counter_read),
    .counter_index (counter_index),
    .counter_clear (counter_clear),
    .read_data     (read_data),
    .walk_done     (walk_done),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (status_result),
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

  // counters, fed directly by the testbench
  logic [15:0] events = '0;
  logic [2:0]  clears = '0;
  logic [3:0]  read_index = '0;
  logic [31:0] access_value;
  logic [31:0] verdict_value;
  logic [31:0] read_value;
  logic        read_groups_disjoint;

  // every counter belongs to exactly one read group
  assign read_value = access_value | verdict_value;
  assign read_groups_disjoint = (access_value & verdict_value) == '0;

  frc_front_counters u_counters (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_counted   (events[0]),
    .config_counted   (events[11]),
    .ecc_corr         (events[9]),
    .ecc_uncorr       (events[10]),
    .access_clear     (clears[0]),
    .verdict_hit      (events[1]),
    .verdict_miss     (events[2]),
    .verdict_parked   (events[3]),
    .verdict_untracked(events[4]),
    .verdict_clear    (clears[2]),
    .ev_result        (events[5]),
    .ev_insert        (events[6]),
    .ev_reject        (events[7]),
    .ev_duplicate     (events[12]),
    .ev_filter_drop   (events[8]),
    .access_read      (1'b1),
    .access_index     (read_index),
    .access_value     (access_value),
    .verdict_read     (1'b1),
    .verdict_index    (read_index),
    .verdict_value    (verdict_value)
  );

  // A second configuration unit with the slot stages and counters, wired as in the top. Lookups go to bank 0, which
  // answers in cycle 7 with the ECC flags taken from bits 1:0 of the lookup tuple. The chain sends no raw reads.
  logic         chain_valid = 1'b0;
  logic [15:0]  chain_type = CONFIG_TYPE;
  logic [103:0] chain_tuple = '0;
  logic [103:0] chain_store [1:9];
  logic         chain_config;
  logic         chain_error;
  logic         chain_raw_read;
  logic [1:0]   chain_raw_read_bank;
  logic [7:0]   chain_raw_read_set;
  logic [2:0]   chain_raw_read_way;
  logic         chain_raw_read_kind;
  logic [1:0]   chain_raw_read_slice;
  logic         chain_access_valid;
  logic         chain_access_error;
  logic         chain_counter_read;
  logic [3:0]   chain_counter_index;
  logic         chain_clear;
  logic [55:0]  chain_read_data;
  logic [31:0]  chain_access_value;
  logic [3:0]   chain_filter_enable;
  logic [15:0]  chain_rare_window;
  logic [11:0]  chain_rare_threshold;
  logic [7:0]   chain_scan_threshold;
  logic [8*18-1:0] chain_deny_list;
  logic         chain_raw_valid;
  logic [1:0]   chain_raw_bank;
  logic [1:0]   chain_raw_op;
  logic [7:0]   chain_raw_set;
  logic [2:0]   chain_raw_way;
  logic [127:0] chain_raw_data;
  logic         chain_lookup_counted;
  logic         chain_config_counted;
  logic         chain_ecc_corr;
  logic         chain_ecc_uncorr;
  logic         chain_slot7_valid;
  logic         chain_slot7_lookup;
  logic         chain_slot7_hit;
  logic [7:0]   chain_slot7_index;
  logic         chain_slot10_valid;
  logic         chain_slot10_lookup;
  logic         chain_slot10_error;
  logic         chain_slot10_counter_read;
  logic [3:0]   chain_slot10_counter_index;
  logic         chain_slot10_clear;
  logic         chain_slot10_hit;
  logic [55:0]  chain_slot10_result;
  logic [7:0]   chain_slot10_class;
  logic [31:0]  chain_verdict_value;

  // the tuple of cycle 9 comes from the descriptor store in the top
  always @(posedge clk) begin
    chain_store[1] <= chain_tuple;
    for (int stage = 2; stage <= 9; stage++) begin
      chain_store[stage] <= chain_store[stage-1];
    end
  end

  frc_front_config u_chain_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .bist_active   (bist_active),
    .desc_valid    (chain_valid),
    .desc_tuple    (chain_tuple),
    .desc_type     (chain_type),
    .desc_config   (chain_config),
    .config_error  (chain_error),
    .raw_read      (chain_raw_read),
    .raw_read_bank (chain_raw_read_bank),
    .raw_read_set  (chain_raw_read_set),
    .raw_read_way  (chain_raw_read_way),
    .raw_read_kind (chain_raw_read_kind),
    .raw_read_slice(chain_raw_read_slice),
    .access_valid  (chain_access_valid),
    .access_error  (chain_access_error),
    .access_tuple  (chain_store[9]),
    .counter_read  (chain_counter_read),
    .counter_index (chain_counter_index),
    .counter_clear (chain_clear),
    .read_data     (chain_read_data),
    .walk_done     (walk_done),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (status_result),
    .free_nodes    (free_nodes),
    .filter_enable (chain_filter_enable),
    .rare_window   (chain_rare_window),
    .rare_threshold(chain_rare_threshold),
    .scan_threshold(chain_scan_threshold),
    .deny_list     (chain_deny_list),
    .raw_valid     (chain_raw_valid),
    .raw_ready     (1'b1),
    .raw_bank      (chain_raw_bank),
    .raw_op        (chain_raw_op),
    .raw_set       (chain_raw_set),
    .raw_way       (chain_raw_way),
    .raw_data      (chain_raw_data)
  );

  frc_front_slots u_chain_slots (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bist_active         (bist_active),
    .ports_open          (ports_open),
    .desc_valid          (chain_valid),
    .desc_config         (chain_config),
    .hash_bank           (2'd0),
    .hash_index          (8'd0),
    .raw_read            (chain_raw_read),
    .raw_read_bank       (chain_raw_read_bank),
    .config_error        (chain_error),
    .rsp_valid           ({3'b000, chain_slot7_valid && chain_slot7_lookup}),
    .rsp_hit             (4'b0000),
    .rsp_result          ('0),
    .rsp_class           ('0),
    .rsp_ecc_corr        ({3'b000, chain_store[7][0]}),
    .rsp_ecc_uncorr      ({3'b000, chain_store[7][1]}),
    .slot7_valid         (chain_slot7_valid),
    .slot7_lookup        (chain_slot7_lookup),
    .slot7_hit           (chain_slot7_hit),
    .slot7_index         (chain_slot7_index),
    .access_valid        (chain_access_valid),
    .access_error        (chain_access_error),
    .lookup_counted      (chain_lookup_counted),
    .config_counted      (chain_config_counted),
    .ecc_corr            (chain_ecc_corr),
    .ecc_uncorr          (chain_ecc_uncorr),
    .access_data         (chain_read_data | {24'd0, chain_access_value}),
    .access_counter_read (chain_counter_read),
    .access_counter_index(chain_counter_index),
    .access_clear        (chain_clear),
    .slot10_valid        (chain_slot10_valid),
    .slot10_lookup       (chain_slot10_lookup),
    .slot10_error        (chain_slot10_error),
    .slot10_counter_read (chain_slot10_counter_read),
    .slot10_counter_index(chain_slot10_counter_index),
    .slot10_clear        (chain_slot10_clear),
    .slot10_hit          (chain_slot10_hit),
    .slot10_result       (chain_slot10_result),
    .slot10_class        (chain_slot10_class)
  );

  frc_front_counters u_chain_counters (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_counted   (chain_lookup_counted),
    .config_counted   (chain_config_counted),
    .ecc_corr         (chain_ecc_corr),
    .ecc_uncorr       (chain_ecc_uncorr),
    .access_clear     (chain_clear),
    .verdict_hit      (1'b0),
    .verdict_miss     (1'b0),
    .verdict_parked   (1'b0),
    .verdict_untracked(1'b0),
    .verdict_clear    (chain_slot10_valid && chain_slot10_clear),
    .ev_result        (1'b0),
    .ev_insert        (1'b0),
    .ev_reject        (1'b0),
    .ev_duplicate     (1'b0),
    .ev_filter_drop   (1'b0),
    .access_read      (chain_access_valid && chain_counter_read),
    .access_index     (chain_counter_index),
    .access_value     (chain_access_value),
    .verdict_read     (1'b0),
    .verdict_index    (chain_slot10_counter_index),
    .verdict_value    (chain_verdict_value)
  );

  // counter reads answered in cycle 10, in order
  logic [31:0] chain_answers [$];

  always @(posedge clk) begin
    if (chain_slot10_valid && !chain_slot10_lookup && chain_slot10_counter_read) begin
      chain_answers.push_back(chain_slot10_result[31:0]);
    end
  end

  // hdr_ready rules, checked at every edge
  logic hdr_ready_allowed;

  always @(negedge clk) begin
    hdr_ready_allowed = rst_n && reset_n && walk_done && !bist_active && reserve_ok && ins_wait == 4'b0000;
  end

  always @(posedge clk) begin
    #1;
    if (hdr_ready && !hdr_ready_allowed) begin
      errors++;
      $display("ERROR at cycle %0d: hdr_ready high where a rule holds it low", cycle);
    end
  end

  // BIST bus monitor
  // Every operation is compared with a list built here from the march table,
  // and every read with the pattern last written to its address.
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic [1:0] pattern;
  } operation_t;

  operation_t expected_operations[$];
  logic [1:0] memory_pattern [256];
  bit         memory_written [256];
  int         operations_seen = 0;
  int         clears_seen = 0;
  int         reads_checked = 0;
  logic [16:0] previous_bus = '0;
  logic [16:0] current_bus;

  task automatic add_element(input bit down, input int read_pattern, input int write_pattern);
    for (int count = 0; count < 256; count++) begin
      logic [7:0] address = down ? 8'(255 - count) : 8'(count);
      if (read_pattern >= 0) begin
        expected_operations.push_back('{write: 1'b0, address: address, pattern: 2'(read_pattern)});
      end
      if (write_pattern >= 0) begin
        expected_operations.push_back('{write: 1'b1, address: address, pattern: 2'(write_pattern)});
      end
    end
  endtask

  task automatic build_march();
    expected_operations.delete();
    add_element(0, -1, int'(PATTERN_ZEROS));
    add_element(0, int'(PATTERN_ZEROS), int'(PATTERN_ONES));
    add_element(0, int'(PATTERN_ONES), int'(PATTERN_ZEROS));
    add_element(1, int'(PATTERN_ZEROS), int'(PATTERN_ONES));
    add_element(1, int'(PATTERN_ONES), int'(PATTERN_ZEROS));
    add_element(0, int'(PATTERN_ZEROS), -1);
    add_element(0, -1, int'(PATTERN_A));
    add_element(0, int'(PATTERN_A), int'(PATTERN_B));
    add_element(0, int'(PATTERN_B), -1);
    operations_seen = 0;
    clears_seen = 0;
    reads_checked = 0;
    for (int address = 0; address < 256; address++) begin
      memory_written[address] = 1'b0;
    end
  endtask

  assign current_bus = {bist_en, bist_ce, bist_we, bist_addr, bist_pattern, bist_check, bist_expect, bist_clear};

  always @(posedge clk) begin
    #1;
    for (int pair = 0; pair < 2; pair++) begin
      logic [16:0] pair_bus;
      pair_bus = {pair_en[pair], pair_ce[pair], pair_we[pair], pair_addr[pair], pair_pattern[pair],
                  pair_check[pair], pair_expect[pair], pair_clear[pair]};
      if (previous_bus[16] && reset_n && pair_bus != previous_bus) begin
        errors++;
        $display("ERROR at cycle %0d: pair %0d bus %h is not the controller bus %h one cycle late",
                 cycle, pair, pair_bus, previous_bus);
      end
    end
    previous_bus = current_bus;

    if (bist_clear) begin
      clears_seen++;
      if (operations_seen != 0) begin
        errors++;
        $display("ERROR at cycle %0d: fail bits cleared after the march began", cycle);
      end
    end

    if (bist_ce) begin
      operation_t expected;
      if (!bist_en || clears_seen != 1 || expected_operations.size() == 0) begin
        errors++;
        $display("ERROR at cycle %0d: BIST access out of sequence", cycle);
      end else begin
        expected = expected_operations.pop_front();
        if (bist_we != expected.write || bist_addr != expected.address ||
            (bist_we ? bist_pattern : bist_expect) != expected.pattern || bist_check == bist_we) begin
          errors++;
          $display("ERROR at cycle %0d: operation %0d is we %b addr %0d pattern %0d expect %0d check %b, expected we %b addr %0d pattern %0d",
                   cycle, operations_seen, bist_we, bist_addr, bist_pattern, bist_expect, bist_check,
                   expected.write, expected.address, expected.pattern);
        end
        if (bist_we) begin
          memory_pattern[bist_addr] = bist_pattern;
          memory_written[bist_addr] = 1'b1;
        end else begin
          reads_checked++;
          if (!memory_written[bist_addr] || memory_pattern[bist_addr] != bist_expect) begin
            errors++;
            $display("ERROR at cycle %0d: read of %0d expects %0d where %0d was written", cycle, bist_addr,
                     bist_expect, memory_pattern[bist_addr]);
          end
        end
      end
      operations_seen++;
    end else if (bist_check) begin
      errors++;
      $display("ERROR at cycle %0d: compare without a read", cycle);
    end
  end

  // walk monitor
  int walk_cycles = 0;
  int walk_first_cycle = 0;
  bit walk_in_order = 1'b1;

  always @(posedge clk) begin
    #1;
    if (walk_active) begin
      if (walk_cycles == 0) begin
        walk_first_cycle = cycle;
      end
      if (walk_index != 8'(walk_cycles)) begin
        walk_in_order = 1'b0;
      end
      walk_cycles++;
    end
  end

  task automatic expect_walk(input int start_cycle, input string name);
    int ready_cycle;
    walk_cycles = 0;
    walk_in_order = 1'b1;
    while (!hdr_ready) begin
      step();
    end
    ready_cycle = cycle;
    check(walk_first_cycle == start_cycle,
          $sformatf("%s: walk started at cycle %0d, expected %0d", name, walk_first_cycle, start_cycle));
    check(walk_cycles == 256, $sformatf("%s: walk took %0d cycles", name, walk_cycles));
    check(walk_in_order, $sformatf("%s: walk index out of order", name));
    check(ready_cycle == start_cycle + 257,
          $sformatf("%s: hdr_ready rose at cycle %0d, expected %0d", name, ready_cycle, start_cycle + 257));
    check(ports_open, $sformatf("%s: ports_open low when hdr_ready rose", name));
  endtask

  // configuration packets
  function automatic logic [103:0] config_fields(input logic [7:0] opcode, input logic [15:0] address,
                                                 input logic [55:0] data);
    logic [103:0] tuple;
    tuple = '0;
    tuple[103:96] = opcode;
    tuple[87:72] = address;
    tuple[71:16] = data;
    return tuple;
  endfunction

  task automatic config_packet(input logic [7:0] opcode, input logic [15:0] address, input logic [55:0] data);
    config_valid = 1'b1;
    config_type = CONFIG_TYPE;
    config_tuple = config_fields(opcode, address, data);
    #1;
  endtask

  task automatic config_end();
    step();
    config_valid = 1'b0;
    config_tuple = '0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [55:0] value);
    config_packet(8'h01, address, '0);
    check(desc_config && !config_error, $sformatf("read of %h answered error", address));
    check(read_data == value, $sformatf("read of %h gave %h, expected %h", address, read_data, value));
    config_end();
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [55:0] value);
    config_packet(8'h02, address, value);
    check(desc_config && !config_error, $sformatf("write of %h answered error", address));
    check(read_data == '0, $sformatf("write of %h answered %h, not zero", address, read_data));
    config_end();
  endtask

  task automatic expect_error(input logic [7:0] opcode, input logic [15:0] address);
    config_packet(opcode, address, 56'hFF_FFFF_FFFF_FFFF);
    check(config_error, $sformatf("opcode %h address %h not answered error", opcode, address));
    config_end();
  endtask

  task automatic check_defaults();
    expect_read(16'h0000, 56'h00000046524301);
    expect_read(16'h0003, 56'h3);
    expect_read(16'h0004, {28'd0, 12'd2, 16'd512});
    expect_read(16'h0005, 56'd16);
    expect_read(16'h0008, {38'd0, 1'b1, 1'b0, 16'd1433});
    expect_read(16'h0009, {38'd0, 1'b1, 1'b1, 16'd6000});
    expect_read(16'h000A, {38'd0, 1'b1, 1'b1, 16'd1434});
    expect_read(16'h000B, {38'd0, 1'b1, 1'b1, 16'd3306});
    for (int entry = 4; entry < 8; entry++) begin
      expect_read(16'(8 + entry), 56'd0);
    end
    check(filter_enable == 4'b0011 && rare_window == 16'd512 && rare_threshold == 12'd2 && scan_threshold == 8'd16,
          "filter settings differ from their reset values");
    check(deny_list[17:0] == {1'b1, 1'b0, 16'd1433} && deny_list[71:54] == {1'b1, 1'b1, 16'd3306} &&
          deny_list[143:72] == '0, "deny list differs from its reset value");
  endtask

  // reset and walk
  task automatic test_reset_walk();
    int release_cycle;
    step(3);
    rst_n = 1'b1;
    step();
    release_cycle = cycle;
    check(reset_n && !hdr_ready, "reset pipeline did not release with the pin");
    expect_walk(release_cycle + 1, "walk after reset");
    check(!desc_valid, "descriptor taken before hdr_ready rose");
  endtask

  // hdr_ready rules under traffic
  task automatic test_ready_rules();
    int release_cycle;
    hdr_valid = 1'b1;
    hdr_data = {104'h1234, 16'd64, 16'h0800, 24'hABCDEF};
    step();
    check(desc_valid && desc_handle == 24'hABCDEF && desc_tuple == 104'h1234 && desc_type == 16'h0800,
          "descriptor register does not hold the accepted descriptor");

    reserve_ok = 1'b0;
    step();
    check(!hdr_ready, "hdr_ready high with reserve_ok low");
    reserve_ok = 1'b1;
    step();
    check(hdr_ready, "hdr_ready did not return after reserve_ok");
    check(!desc_valid, "descriptor taken while hdr_ready was low");

    ins_wait = 4'b0100;
    step();
    ins_wait = 4'b0000;
    check(!hdr_ready, "hdr_ready high after an ins_wait pulse");
    step();
    check(hdr_ready, "hdr_ready low for more than one cycle after an ins_wait pulse");

    // one-cycle reset in mid-traffic
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    check(!hdr_ready, "hdr_ready not cleared by the rst_n pin");
    step();
    release_cycle = cycle;
    check(!desc_valid, "descriptor kept across reset");
    expect_walk(release_cycle + 1, "walk after a one-cycle reset");
    step();
    check(desc_valid, "first descriptor after reset not taken");
    check_defaults();
  endtask

  // BIST sequence, cycle count, results and the walk after it
  task automatic test_bist();
    int start_cycle;
    int done_cycle;
    int fall_cycle;
    // BIST drops the accesses still in flight, and the RAW_ADDR copy takes the register value back
    expect_write(16'h0020, {42'd0, 2'd3, 1'b0, 3'd6, 8'hA5});
    access_follows = 1'b0;
    config_packet(8'h02, 16'h0020, {42'd0, 2'd2, 1'b1, 3'd1, 8'h11});
    config_end();
    config_packet(8'h02, 16'h0024, '0);
    config_end();
    access_follows = 1'b1;

    build_march();
    test_bist_en = 1'b1;
    step();
    start_cycle = cycle;
    check(bist_active, "test_bist_en not registered");
    step();
    check(!hdr_ready && !desc_valid && !ports_open, "traffic not stopped by BIST");
    check(bist_result == '0 && !bist_done && !bist_fail, "results not cleared at BIST start");

    step(100);
    bank_fail[5] = 1'b1;
    handler_fail[2] = 1'b1;
    while (!bist_done) begin
      step();
    end
    done_cycle = cycle;
    $display("BIST done %0d cycles after test_bist_en was sampled high (%0d operations, %0d reads compared)",
             done_cycle - start_cycle, operations_seen, reads_checked);
    check(done_cycle - start_cycle < 5000, "BIST takes 5000 cycles or more");
    check(operations_seen == MARCH_CYCLES, $sformatf("%0d BIST operations", operations_seen));
    check(expected_operations.size() == 0, "march not completed");
    check(clears_seen == 1, $sformatf("%0d fail clears", clears_seen));
    check(bist_result == (SRAMS'(1) << 5 | SRAMS'(1) << (8 * WAYS + 2)),
          $sformatf("BIST result %h", bist_result));
    check(bist_fail, "test_bist_fail not raised");
    bank_fail = '0;
    handler_fail = '0;

    step(50);
    check(bist_done && bist_fail && !hdr_ready && !walk_active, "BIST state not held while test_bist_en is high");

    test_bist_en = 1'b0;
    step();
    fall_cycle = cycle;
    check(bist_en, "BIST bus dropped before test_bist_en was registered low");
    expect_walk(fall_cycle + 3, "walk after BIST");
    check(bist_done && bist_fail && bist_result[5], "BIST results lost by the walk");

    // the RAW_ADDR write dropped at BIST entry has left neither the copy nor a pending raw write
    config_packet(8'h01, 16'h0028, '0);
    check(raw_read && raw_read_bank == 2'd3 && raw_read_set == 8'hA5 && raw_read_way == 3'd6 && !raw_read_kind,
          "RAW_ADDR copy not restored from the register by BIST");
    config_end();
    expect_write(16'h0021, 56'h5);

    // second run without failures, then a reset clears the results
    build_march();
    test_bist_en = 1'b1;
    step(2);
    check(bist_result == '0 && !bist_done && !bist_fail, "results not cleared at the second BIST start");
    while (!bist_done) begin
      step();
    end
    check(!bist_fail && bist_result == '0, "BIST failed without a fail input");
    check(operations_seen == MARCH_CYCLES, "second march incomplete");
    test_bist_en = 1'b0;
    step(5);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    step();
    check(!bist_done && !bist_fail, "reset did not clear the BIST results");
    expect_walk(cycle + 1, "walk after the reset that follows BIST");
  endtask

  // configuration decode and registers
  task automatic test_config();
    logic [127:0] first_word;
    check_defaults();

    expect_read(16'h0001, {31'd0, 9'h1A5, 13'd0, 1'b0, 1'b0, 1'b1});
    expect_read(16'h0002, {18'd0, 1'b0, status_result});

    // decode errors
    expect_error(8'h03, 16'h0003);
    expect_error(8'h00, 16'h0000);
    expect_error(8'h01, 16'h0006);
    expect_error(8'h01, 16'h001D);
    expect_error(8'h01, 16'h001F);
    expect_error(8'h01, 16'h0024);
    expect_error(8'h01, 16'h002B);
    expect_error(8'h01, 16'h0100);
    expect_error(8'h02, 16'h0000);
    expect_error(8'h02, 16'h0001);
    expect_error(8'h02, 16'h0002);
    expect_error(8'h02, 16'h0010);
    expect_error(8'h02, 16'h0028);
    expect_read(16'h0003, 56'h3);

    // writes take effect for the next descriptor
    config_packet(8'h02, 16'h0003, 56'hFF_FFFF_FFFF_FFF5);
    step();
    config_packet(8'h01, 16'h0003, '0);
    check(read_data == 56'h5, $sformatf("FILTER_CTRL read %h right after the write", read_data));
    config_end();
    check(filter_enable == 4'h5, "filter_enable does not follow FILTER_CTRL");
    expect_write(16'h0004, 56'hAB_CDEF_0123_4567);
    expect_read(16'h0004, 56'h0_0000_0123_4567 | 56'h0000_0000_0000_0000);
    check(rare_window == 16'h4567 && rare_threshold == 12'h123, "RARE_CFG fields");
    expect_write(16'h0005, 56'h1234);
    expect_read(16'h0005, 56'h34);
    expect_write(16'h000D, {38'd0, 1'b1, 1'b1, 16'd53});
    expect_read(16'h000D, {38'd0, 1'b1, 1'b1, 16'd53});
    check(deny_list[5*18+:18] == {1'b1, 1'b1, 16'd53}, "DENY_5 not at deny_list[107:90]");

    // a lookup with the same fields, or a packet without valid, changes nothing
    config_valid = 1'b1;
    config_type = 16'h0800;
    config_tuple = config_fields(8'h02, 16'h0005, 56'h77);
    #1;
    check(!desc_config, "lookup decoded as a configuration packet");
    config_end();
    config_packet(8'h02, 16'h0005, 56'h66);
    config_valid = 1'b0;
    config_end();
    expect_read(16'h0005, 56'h34);

    // counter access
    config_packet(8'h01, 16'h0015, '0);
    check(counter_read && counter_index == 4'd5 && !config_error && read_data == '0, "counter read decode");
    config_end();
    config_packet(8'h01, 16'h001C, '0);
    check(counter_read && counter_index == 4'd12 && !config_error, "CNT_DUPLICATES read decode");
    config_end();
    expect_error(8'h02, 16'h001C);
    config_packet(8'h02, 16'h001F, '0);
    check(counter_clear && !config_error, "CNT_CLEAR decode");
    config_end();

    // raw read
    expect_write(16'h0020, {42'd0, 2'd2, 1'b1, 3'd5, 8'h3C});
    expect_read(16'h0020, {42'd0, 2'd2, 1'b1, 3'd5, 8'h3C});
    config_packet(8'h01, 16'h0029, '0);
    check(raw_read && !config_error && raw_read_bank == 2'd2 && raw_read_set == 8'h3C && raw_read_way == 3'd5 &&
          raw_read_kind && raw_read_slice == 2'd1, "raw read decode");
    config_end();
    config_packet(8'h01, 16'h002A, '0);
    check(raw_read && raw_read_slice == 2'd2, "RAW_READ2 slice");
    config_end();
    config_packet(8'h01, 16'h0021, '0);
    check(!raw_read, "RAW_DATA0 read decoded as a raw read");
    config_end();

    // a raw write is pending until raw_ready, and its registers refuse writes meanwhile
    expect_write(16'h0021, 56'h11_2233_4455_6677);
    expect_write(16'h0022, 56'h88_99AA_BBCC_DDEE);
    expect_write(16'h0023, 56'hFF_FFFF_FFFF_1234);
    expect_read(16'h0023, 56'h1234);
    first_word = {16'h1234, 56'h88_99AA_BBCC_DDEE, 56'h11_2233_4455_6677};
    check(!raw_valid, "raw request before RAW_WRITE");
    expect_write(16'h0024, '0);
    check(raw_valid && raw_bank == 2'd2 && raw_op == INS_RAW_RESULT && raw_set == 8'h3C && raw_way == 3'd5 &&
          raw_data == first_word, "first raw write request");
    expect_error(8'h02, 16'h0020);
    expect_error(8'h02, 16'h0021);
    expect_error(8'h02, 16'h0022);
    expect_error(8'h02, 16'h0023);
    expect_error(8'h02, 16'h0024);
    check(raw_valid && raw_bank == 2'd2 && raw_set == 8'h3C && raw_data == first_word,
          "pending raw write changed by refused writes");
    expect_read(16'h0021, 56'h11_2233_4455_6677);
    expect_write(16'h0005, 56'h34);
    raw_ready = 1'b1;
    step();
    raw_ready = 1'b0;
    check(!raw_valid, "raw request still pending after its transfer");
    expect_write(16'h0020, {42'd0, 2'd1, 1'b0, 3'd3, 8'h07});
    expect_write(16'h0021, 56'h1);
    expect_write(16'h0024, '0);
    check(raw_valid && raw_bank == 2'd1 && raw_op == INS_RAW_TAG && raw_set == 8'h07 && raw_way == 3'd3 &&
          raw_data == {16'h1234, 56'h88_99AA_BBCC_DDEE, 56'h1}, "second raw write request");
    raw_ready = 1'b1;
    step();
    check(!raw_valid, "raw request still pending after the second transfer");
    raw_ready = 1'b0;

    // The raw-read slot uses the copy of RAW_ADDR written at acceptance, while register reads and raw writes use
    // the register written in cycle 9. Here the write is accepted but its access has not come yet.
    access_follows = 1'b0;
    config_packet(8'h02, 16'h0020, {42'd0, 2'd3, 1'b0, 3'd6, 8'hA5});
    config_end();
    config_packet(8'h01, 16'h0028, '0);
    check(raw_read && raw_read_bank == 2'd3 && raw_read_set == 8'hA5 && raw_read_way == 3'd6 && !raw_read_kind,
          "raw read does not see a RAW_ADDR write accepted before it");
    config_end();
    access_alone = 1'b1;
    access_alone_tuple = config_fields(8'h01, 16'h0020, '0);
    #1;
    check(read_data == {42'd0, 2'd1, 1'b0, 3'd3, 8'h07}, "RAW_ADDR register written before its access");
    access_alone_tuple = config_fields(8'h02, 16'h0020, {42'd0, 2'd3, 1'b0, 3'd6, 8'hA5});
    step();
    access_alone_tuple = config_fields(8'h01, 16'h0020, '0);
    #1;
    check(read_data == {42'd0, 2'd3, 1'b0, 3'd6, 8'hA5}, "RAW_ADDR register not written by its access");
    access_alone = 1'b0;

    // a RAW_WRITE counts as pending from its acceptance
    config_packet(8'h02, 16'h0024, '0);
    config_end();
    check(!raw_valid, "raw request raised before the access of RAW_WRITE");
    expect_error(8'h02, 16'h0021);
    access_follows = 1'b1;
  endtask

  // counters
  task automatic test_counters();
    for (int index = 0; index < 16; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == 32'd0, $sformatf("counter %0d not zero after reset", index));
    end

    for (int count = 0; count < 3; count++) begin
      events = 16'h1FFF;
      step();
    end
    events = 16'h0002;
    step();
    events = '0;
    for (int index = 0; index < 13; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == (index == 1 ? 32'd4 : 32'd3), $sformatf("counter %0d reads %0d", index, read_value));
      check(read_groups_disjoint, $sformatf("counter %0d read by more than one group", index));
    end

    // each clear takes only the counters of its own stage
    clears = 3'b001;
    step();
    clears = '0;
    for (int index = 0; index < 13; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == (index >= 1 && index <= 4 ? 32'd3 + 32'(index == 1) : 32'd0),
            $sformatf("counter %0d reads %0d after the access-stage clear", index, read_value));
    end
    clears = 3'b100;
    events = 16'h0002;
    step();
    clears = '0;
    events = '0;
    for (int index = 0; index < 13; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == 32'd0, $sformatf("counter %0d reads %0d after all clears", index, read_value));
    end
  endtask

  // CNT_CONFIG after a counter clear, through the slot stages
  task automatic chain_packet(input logic [7:0] opcode, input logic [15:0] address);
    chain_valid = 1'b1;
    chain_tuple = config_fields(opcode, address, '0);
    step();
    chain_valid = 1'b0;
    chain_tuple = '0;
  endtask

  task automatic expect_answers(input string name, input logic [31:0] expected [$]);
    step(12);
    check(chain_answers.size() == expected.size(),
          $sformatf("%s: %0d counter reads answered, expected %0d", name, chain_answers.size(), expected.size()));
    foreach (expected[i]) begin
      if (i < chain_answers.size()) begin
        check(chain_answers[i] == expected[i],
              $sformatf("%s: read %0d gave %0d, expected %0d", name, i + 1, chain_answers[i], expected[i]));
      end
    end
    chain_answers.delete();
  endtask

  task automatic chain_lookup(input logic corrected, input logic uncorrected);
    chain_valid = 1'b1;
    chain_type = 16'h0800;
    chain_tuple = {102'h5A5A, uncorrected, corrected};
    step();
    chain_valid = 1'b0;
    chain_type = CONFIG_TYPE;
    chain_tuple = '0;
  endtask

  task automatic test_config_count_after_clear();
    chain_answers.delete();
    chain_packet(8'h01, 16'h0000);
    chain_packet(8'h01, 16'h001B);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG before a clear", '{32'd2, 32'd3});

    chain_packet(8'h02, 16'h001F);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG one cycle after a clear", '{32'd1});

    chain_packet(8'h02, 16'h001F);
    chain_packet(8'h01, 16'h0010);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG two cycles after a clear", '{32'd0, 32'd2});

    chain_packet(8'h02, 16'h001F);
    chain_packet(8'h01, 16'h001B);
    chain_packet(8'h01, 16'h001B);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG in the three cycles after a clear", '{32'd1, 32'd2, 32'd3});

    chain_packet(8'h02, 16'h001F);
    step();
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG two cycles after a clear, idle between", '{32'd1});

    chain_packet(8'h02, 16'h001F);
    step(5);
    chain_packet(8'h01, 16'h001B);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_CONFIG six cycles after a clear", '{32'd1, 32'd2});
  endtask

  // counters after traffic, then after a one-cycle reset
  task automatic test_counter_reset();
    for (int count = 0; count < 2; count++) begin
      events = 16'h1FFF;
      step();
    end
    events = '0;
    for (int index = 0; index < 13; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == 32'd2, $sformatf("counter %0d reads %0d before the reset", index, read_value));
    end

    chain_answers.delete();
    chain_packet(8'h02, 16'h001F);
    step();
    chain_lookup(1'b1, 1'b0);
    chain_lookup(1'b0, 1'b1);
    chain_lookup(1'b1, 1'b0);
    chain_packet(8'h01, 16'h0010);
    chain_packet(8'h01, 16'h0019);
    chain_packet(8'h01, 16'h001A);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_LOOKUPS, ECC and CNT_CONFIG before the reset", '{32'd3, 32'd2, 32'd1, 32'd4});

    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    step();
    expect_walk(cycle + 1, "walk after the reset that clears the counters");

    for (int index = 0; index < 16; index++) begin
      read_index = 4'(index);
      #1;
      check(read_value == 32'd0, $sformatf("counter %0d reads %0d after the reset", index, read_value));
    end
    chain_packet(8'h01, 16'h0010);
    chain_packet(8'h01, 16'h0019);
    chain_packet(8'h01, 16'h001A);
    chain_packet(8'h01, 16'h001B);
    expect_answers("CNT_LOOKUPS, ECC and CNT_CONFIG after the reset", '{32'd0, 32'd0, 32'd0, 32'd4});
  endtask

  initial begin
    test_reset_walk();
    test_config();
    test_counters();
    test_config_count_after_clear();
    test_ready_rules();
    test_bist();
    test_counter_reset();
    if (errors != 0) begin
      $fatal(1, "front unit test FAILED with %0d errors", errors);
    end
    $display("front unit test PASSED");
    $finish;
  end

  initial begin
    #1_000_000;
    $fatal(1, "front unit test timed out");
  end

endmodule
