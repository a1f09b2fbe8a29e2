module frc_bank_unit_tb;

  timeunit 1ns;
  timeprecision 100ps;

  parameter int WAYS = 4;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               lkp_valid;
  logic               lkp_raw;
  logic [7:0]         lkp_set;
  logic [103:0]       lkp_tuple;
  logic [2:0]         lkp_way;
  logic               lkp_kind;
  logic [1:0]         lkp_slice;
  logic               rsp_valid;
  logic               rsp_hit;
  logic [55:0]        rsp_result;
  logic [7:0]         rsp_class;
  logic               rsp_ecc_corr;
  logic               rsp_ecc_uncorr;
  logic               ins_valid;
  logic [1:0]         ins_op;
  logic [7:0]         ins_set;
  logic [2:0]         ins_way;
  logic [167:0]       ins_data;
  logic               ins_ready;
  logic               ins_wait;
  logic               clr_valid;
  logic [7:0]         clr_set;
  logic               bist_en;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [1:0]         bist_pattern;
  logic               bist_check;
  logic [1:0]         bist_expect;
  logic               bist_clear;
  logic [2*WAYS-1:0]  bist_fail;
  logic [9:0]         test_scan_out;

  always #1 clk = ~clk;

  frc_bank #(.WAYS(WAYS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lkp_valid     (lkp_valid),
    .lkp_raw       (lkp_raw),
    .lkp_set       (lkp_set),
    .lkp_tuple     (lkp_tuple),
    .lkp_way       (lkp_way),
    .lkp_kind      (lkp_kind),
    .lkp_slice     (lkp_slice),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_result    (rsp_result),
    .rsp_class     (rsp_class),
    .rsp_ecc_corr  (rsp_ecc_corr),
    .rsp_ecc_uncorr(rsp_ecc_uncorr),
    .ins_valid     (ins_valid),
    .ins_op        (ins_op),
    .ins_set       (ins_set),
    .ins_way       (ins_way),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready),
    .ins_wait      (ins_wait),
    .clr_valid     (clr_valid),
    .clr_set       (clr_set),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (10'd0),
    .test_scan_out (test_scan_out)
  );

  // check bits, column by column as the code is defined
  function automatic logic [7:0] check_bits(input logic [119:0] data, input int data_bits);
    logic [7:0] check;
    int index;
    int ones;
    check = '0;
    index = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int b = 0; b < 8; b++) begin
          ones += (value >> b) & 1;
        end
        if (ones == weight) begin
          if (index < data_bits && data[index]) begin
            check ^= 8'(value);
          end
          index++;
        end
      end
    end
    return check;
  endfunction

  function automatic logic [127:0] tag_word(input logic [103:0] tuple, input logic [7:0] flow_class);
    logic [119:0] data;
    data = {tuple, 1'b1, flow_class, 7'd0};
    return {data, check_bits(data, 120)};
  endfunction

  function automatic logic [63:0] result_word(input logic [55:0] result);
    return {result, check_bits({64'd0, result}, 56)};
  endfunction

  function automatic logic [103:0] tuple_of(input int n);
    return {32'h0A000000 + 32'(n) * 32'd977, 32'hC0A80000 ^ 32'(n * 31), 16'(1024 + n), 16'(80 + n % 7), 8'd6};
  endfunction

  function automatic logic [55:0] result_of(input int n);
    return {24'hE00000 ^ 24'(n * 13), 32'(n) ^ 32'h5A5A0000};
  endfunction

  function automatic logic [7:0] class_of(input int n);
    return 8'(n * 5 + 1);
  endfunction

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string label);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", label, $time);
    end
  endtask

  // responses in order
  typedef struct packed {
    logic        hit;
    logic [55:0] result;
    logic [7:0]  flow_class;
    logic        corr;
    logic        uncorr;
  } response_t;

  response_t responses[$];
  logic lkp_valid_q_seen;
  int ins_wait_count = 0;
  int edge_count = 0;
  int issue_edges[$];

  always @(posedge clk) begin
    lkp_valid_q_seen <= lkp_valid && rst_n;
  end

  // every response leaves five edges after its lookup was registered at the pins
  always @(posedge clk) begin
    response_t sample;
    edge_count++;
    #0.1;
    if (lkp_valid_q_seen) begin
      issue_edges.push_back(edge_count);
    end
    if (rsp_valid && rst_n) begin
      check(issue_edges.size() != 0 && issue_edges.pop_front() + 5 == edge_count, "response latency");
      sample.hit = rsp_hit;
      sample.result = rsp_result;
      sample.flow_class = rsp_class;
      sample.corr = rsp_ecc_corr;
      sample.uncorr = rsp_ecc_uncorr;
      responses.push_back(sample);
    end
    if (ins_wait && rst_n) begin
      ins_wait_count++;
    end
  end

  // one cycle of inputs, driven between edges
  bit ready_previous = 1'b0;

  task automatic tick();
    ready_previous = ins_ready;
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_raw = 1'b0;
    ins_valid = 1'b0;
    clr_valid = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
    bist_clear = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic drive_lookup(input logic [7:0] set, input logic [103:0] tuple);
    lkp_valid = 1'b1;
    lkp_raw = 1'b0;
    lkp_set = set;
    lkp_tuple = tuple;
  endtask

  task automatic drive_raw_read(input logic [7:0] set, input int way, input logic kind, input logic [1:0] part);
    lkp_valid = 1'b1;
    lkp_raw = 1'b1;
    lkp_set = set;
    lkp_way = 3'(way);
    lkp_kind = kind;
    lkp_slice = part;
  endtask

  // a write goes in the cycle after one with ins_ready high
  task automatic drive_write(input logic [1:0] op, input logic [7:0] set, input int way, input logic [167:0] data);
    while (!ready_previous) begin
      tick();
    end
    ins_valid = 1'b1;
    ins_op = op;
    ins_set = set;
    ins_way = 3'(way);
    ins_data = data;
  endtask

  task automatic drive_insert(input logic [7:0] set, input int n);
    drive_write(frc_pkg::INS_INSERT, set, 0, {tuple_of(n), class_of(n), result_of(n)});
  endtask

  task automatic next_response(output response_t response);
    int cycles;
    cycles = 0;
    while (responses.size() == 0 && cycles < 20) begin
      tick();
      cycles++;
    end
    check(responses.size() != 0, "response arrives");
    response = '0;
    if (responses.size() != 0) begin
      response = responses.pop_front();
    end
  endtask

  task automatic lookup(input logic [7:0] set, input logic [103:0] tuple, output response_t response);
    tick();
    drive_lookup(set, tuple);
    next_response(response);
  endtask

  task automatic raw_read(input logic [7:0] set, input int way, input logic kind, input logic [1:0] part,
                          output logic [55:0] data);
    response_t response;
    tick();
    drive_raw_read(set, way, kind, part);
    next_response(response);
    check(!response.hit && !response.corr && !response.uncorr, "raw read has no hit or ECC flag");
    data = response.result;
  endtask

  task automatic read_tag(input logic [7:0] set, input int way, output logic [127:0] word);
    logic [55:0] low;
    logic [55:0] middle;
    logic [55:0] high;
    raw_read(set, way, 1'b0, 2'd0, low);
    raw_read(set, way, 1'b0, 2'd1, middle);
    raw_read(set, way, 1'b0, 2'd2, high);
    check(high[55:16] == '0, "tag slice 2 is zero-extended");
    word = {high[15:0], middle, low};
  endtask

  task automatic read_result(input logic [7:0] set, input int way, output logic [63:0] word);
    logic [55:0] low;
    logic [55:0] middle;
    logic [55:0] high;
    raw_read(set, way, 1'b1, 2'd0, low);
    raw_read(set, way, 1'b1, 2'd1, middle);
    raw_read(set, way, 1'b1, 2'd2, high);
    check(middle[55:8] == '0 && high == '0, "result slices 1 and 2 hold only bits 63:56");
    word = {middle[7:0], low};
  endtask

  task automatic way_of(input logic [7:0] set, input logic [103:0] tuple, output int found);
    logic [127:0] word;
    found = -1;
    for (int w = 0; w < WAYS; w++) begin
      read_tag(set, w, word);
      if (word[127:24] == tuple && word[23]) begin
        found = w;
      end
    end
  endtask

  task automatic expect_response(input response_t response, input bit hit, input int n, input bit corr,
                                 input bit uncorr, input string label);
    check(response.hit == hit, {label, ": hit"});
    check(response.corr == corr, {label, ": correctable flag"});
    check(response.uncorr == uncorr, {label, ": uncorrectable flag"});
    if (hit) begin
      check(response.result == result_of(n), {label, ": result"});
      check(response.flow_class == class_of(n), {label, ": class"});
    end
  endtask

  task automatic wait_drained();
    idle(8);
  endtask

  // pseudo-LRU reference, halves split as in the RTL and a set bit pointing to the upper half
  logic [WAYS-2:0] lru_model [256];

  function automatic int model_victim(input logic [7:0] set);
    int low;
    int high;
    int middle;
    int node;
    low = 0;
    high = WAYS;
    node = 0;
    while (high - low > 1) begin
      middle = low + (high - low + 1) / 2;
      if (lru_model[set][node]) begin
        node += middle - low;
        low = middle;
      end else begin
        node += 1;
        high = middle;
      end
    end
    return low;
  endfunction

  task automatic model_touch(input logic [7:0] set, input int way);
    int low;
    int high;
    int middle;
    int node;
    low = 0;
    high = WAYS;
    node = 0;
    while (high - low > 1) begin
      middle = low + (high - low + 1) / 2;
      lru_model[set][node] = way < middle;
      if (way < middle) begin
        node += 1;
        high = middle;
      end else begin
        node += middle - low;
        low = middle;
      end
    end
  endtask

  // random traffic against a model of the set contents
  localparam int RANDOM_FLOWS = 4 * (WAYS + 2);
  localparam int RANDOM_CYCLES = 3000;
  localparam int UNSURE_EDGES = 64;
  localparam int PRESENT = 0;
  localparam int ABSENT = 1;
  localparam int UNSURE = 2;

  typedef struct {
    int flow;
    int edge_number;
  } event_t;

  typedef struct {
    int flow;
    int status;
    int way;
  } pending_lookup_t;

  bit random_phase = 1'b0;
  int flow_way [RANDOM_FLOWS];
  int last_way [RANDOM_FLOWS];
  int evicted_edge [RANDOM_FLOWS];
  bit insert_pending [RANDOM_FLOWS];
  int set_flow [4][WAYS];
  event_t lookup_events [$];
  event_t insert_events [$];
  pending_lookup_t pending_lookups [$];
  int random_hits = 0;
  int random_misses = 0;
  int random_evictions = 0;
  int random_unsure = 0;

  function automatic logic [7:0] random_set(input int flow);
    return 8'(160 + flow % 4);
  endfunction

  // responses touch first, then inserts choose, as in the bank
  always @(posedge clk) begin
    event_t next_event;
    pending_lookup_t pending;
    int victim;
    int evicted;
    #0.1;
    if (random_phase) begin
      if (rsp_valid) begin
        pending = pending_lookups.pop_front();
        // the search runs three cycles after the pins, so an insert that came up to two edges later can hit
        if (pending.status == ABSENT && flow_way[pending.flow] >= 0) begin
          pending.status = UNSURE;
          pending.way = -1;
        end
        if (pending.status == UNSURE) begin
          random_unsure++;
        end
        if (pending.status == PRESENT) begin
          check(rsp_hit, "random traffic: a stored flow hits");
        end
        if (pending.status == ABSENT) begin
          check(!rsp_hit, "random traffic: an absent flow misses");
        end
        check(!rsp_ecc_corr && !rsp_ecc_uncorr, "random traffic: no ECC flag");
        if (rsp_hit) begin
          random_hits++;
          check(rsp_result == result_of(1000 + pending.flow) && rsp_class == class_of(1000 + pending.flow),
                "random traffic: result and class of the flow");
          model_touch(random_set(pending.flow), pending.way >= 0 ? pending.way : flow_way[pending.flow]);
        end else begin
          random_misses++;
        end
      end
      while (insert_events.size() != 0 && insert_events[0].edge_number == edge_count) begin
        next_event = insert_events.pop_front();
        victim = model_victim(random_set(next_event.flow));
        evicted = set_flow[next_event.flow % 4][victim];
        if (evicted >= 0) begin
          flow_way[evicted] = -1;
          evicted_edge[evicted] = edge_count;
          random_evictions++;
        end
        set_flow[next_event.flow % 4][victim] = next_event.flow;
        flow_way[next_event.flow] = victim;
        last_way[next_event.flow] = victim;
        insert_pending[next_event.flow] = 1'b0;
        model_touch(random_set(next_event.flow), victim);
      end
      while (lookup_events.size() != 0 && lookup_events[0].edge_number == edge_count) begin
        next_event = lookup_events.pop_front();
        pending.flow = next_event.flow;
        pending.way = last_way[next_event.flow];
        if (flow_way[next_event.flow] >= 0) begin
          pending.status = PRESENT;
        end else if (insert_pending[next_event.flow]) begin
          pending.status = UNSURE;
          pending.way = -1;
        end else if (edge_count - evicted_edge[next_event.flow] > UNSURE_EDGES) begin
          pending.status = ABSENT;
        end else begin
          pending.status = UNSURE;
        end
        pending_lookups.push_back(pending);
      end
    end
  end

  // initialization walk
  task automatic clear_all();
    for (int s = 0; s < 256; s++) begin
      tick();
      clr_valid = 1'b1;
      clr_set = 8'(s);
      lru_model[s] = '0;
    end
    idle(2);
  endtask

  response_t response;
  logic [127:0] word;
  logic [63:0] short_word;
  logic [55:0] slice;
  int way;
  int victim;
  int ways_seen [$];
  int inserted;
  int ready_low;
  int bit_index;
  // check bits, zero field, class, valid and tuple of the tag word, check bits and result of the result word
  int tag_error_bits [] = '{0, 7, 8, 14, 15, 22, 23, 24, 61, 98, 127};
  int result_error_bits [] = '{0, 7, 8, 35, 63};
  int next_flow;

  initial begin
    rst_n = 1'b0;
    lkp_set = '0;
    lkp_tuple = '0;
    lkp_way = '0;
    lkp_kind = 1'b0;
    lkp_slice = '0;
    ins_op = '0;
    ins_set = '0;
    ins_way = '0;
    ins_data = '0;
    clr_set = '0;
    bist_en = 1'b0;
    bist_addr = '0;
    bist_pattern = '0;
    bist_expect = '0;
    tick();
    idle(4);
    check(!rsp_valid && !ins_ready && !ins_wait && bist_fail == '0, "outputs quiet in reset");
    responses.delete();
    issue_edges.delete();
    ins_wait_count = 0;
    rst_n = 1'b1;
    clear_all();
    check(ins_ready, "ins_ready after reset");

    // miss, insert, hit from the queue and from the SRAMs
    lookup(8'd10, tuple_of(1), response);
    expect_response(response, 0, 1, 0, 0, "first lookup");
    tick();
    drive_insert(8'd10, 1);
    tick();
    drive_lookup(8'd10, tuple_of(1));
    next_response(response);
    expect_response(response, 1, 1, 0, 0, "lookup right after the insert");
    victim = model_victim(8'd10);
    model_touch(8'd10, victim);
    wait_drained();
    lookup(8'd10, tuple_of(1), response);
    expect_response(response, 1, 1, 0, 0, "lookup after the drain");
    model_touch(8'd10, victim);
    way_of(8'd10, tuple_of(1), way);
    check(way == victim, "insert lands in the pseudo-LRU victim");
    read_tag(8'd10, way, word);
    check(word == tag_word(tuple_of(1), class_of(1)), "tag word and check bits");
    read_result(8'd10, way, short_word);
    check(short_word == result_word(result_of(1)), "result word and check bits");
    lookup(8'd10, tuple_of(2), response);
    expect_response(response, 0, 2, 0, 0, "other tuple in the same set");

    // one lookup after each insert, then a gap of 0 to 4 idle cycles, then the flow
    for (int gap = 0; gap <= 4; gap++) begin
      tick();
      drive_insert(8'(40 + gap), 100 + gap);
      tick();
      drive_lookup(8'(40 + gap), tuple_of(200 + gap));
      idle(gap);
      for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
        tick();
        drive_lookup(8'(40 + gap), tuple_of(100 + gap));
      end
      next_response(response);
      expect_response(response, 0, 0, 0, 0, "other flow of the set");
      for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
        next_response(response);
        expect_response(response, 1, 100 + gap, 0, 0, $sformatf("insert seen with gap %0d", gap));
      end
      victim = model_victim(8'(40 + gap));
      model_touch(8'(40 + gap), victim);
      wait_drained();
    end

    // same-set reuse while a write to another set drains
    lookup(8'd20, tuple_of(3), response);
    tick();
    drive_lookup(8'd20, tuple_of(3));
    drive_insert(8'd30, 4);
    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
      tick();
      drive_lookup(8'd20, tuple_of(3));
    end
    for (int repeat_count = 0; repeat_count < 7; repeat_count++) begin
      next_response(response);
      expect_response(response, 0, 3, 0, 0, "reused miss");
    end
    victim = model_victim(8'd30);
    model_touch(8'd30, victim);
    raw_read(8'd30, victim, 1'b0, 2'd2, slice);
    check(slice[15:0] == tuple_of(4)[103:88], "write drained under reused lookups");
    check(ins_wait_count == 0, "no ins_wait while the queue drains");

    // an insert to the reused set waits, and ins_wait asks for a free cycle
    lookup(8'd21, tuple_of(5), response);
    tick();
    drive_lookup(8'd21, tuple_of(5));
    drive_insert(8'd21, 5);
    for (int repeat_count = 0; repeat_count < 12; repeat_count++) begin
      tick();
      drive_lookup(8'd21, tuple_of(5));
    end
    check(ins_wait_count == 1, "ins_wait pulses once after 8 cycles");
    for (int repeat_count = 0; repeat_count < 13; repeat_count++) begin
      next_response(response);
      if (repeat_count >= 1) begin
        expect_response(response, 1, 5, 0, 0, "hit from the queue while the set is reused");
      end
    end
    victim = model_victim(8'd21);
    model_touch(8'd21, victim);
    for (int repeat_count = 0; repeat_count < 11; repeat_count++) begin
      model_touch(8'd21, victim);
    end
    idle(1);
    wait_drained();
    lookup(8'd21, tuple_of(5), response);
    expect_response(response, 1, 5, 0, 0, "hit after the free cycle");
    model_touch(8'd21, victim);

    // inserts under a read in every cycle fill the queue and drop ins_ready
    inserted = 0;
    ready_low = 0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      tick();
      drive_lookup(8'(80 + cycle % 2), tuple_of(3));
      if (ready_previous) begin
        drive_insert(8'(100 + inserted), 900 + inserted);
        inserted++;
      end else begin
        ready_low++;
      end
    end
    check(ready_low != 0 && inserted >= 4, "ins_ready falls while reads hold the queue");
    for (int cycle = 0; cycle < 16; cycle++) begin
      next_response(response);
    end
    wait_drained();
    for (int n = 0; n < inserted; n++) begin
      lookup(8'(100 + n), tuple_of(900 + n), response);
      expect_response(response, 1, 900 + n, 0, 0, "insert held back by reads lands");
      victim = model_victim(8'(100 + n));
      model_touch(8'(100 + n), victim);
      model_touch(8'(100 + n), victim);
    end

    // pseudo-LRU: fill a set, then touch the next victim while an insert chooses
    for (int n = 0; n < WAYS; n++) begin
      tick();
      drive_insert(8'd70, 300 + n);
      victim = model_victim(8'd70);
      model_touch(8'd70, victim);
    end
    wait_drained();
    ways_seen.delete();
    for (int n = 0; n < WAYS; n++) begin
      way_of(8'd70, tuple_of(300 + n), way);
      ways_seen.push_back(way);
      check(way >= 0, "each filled flow is stored");
    end
    for (int n = 0; n < WAYS; n++) begin
      for (int m = n + 1; m < WAYS; m++) begin
        check(ways_seen[n] != ways_seen[m], "filled flows take distinct ways");
      end
    end
    victim = model_victim(8'd70);
    for (int n = 0; n < WAYS; n++) begin
      if (ways_seen[n] == victim) begin
        tick();
        drive_lookup(8'd70, tuple_of(300 + n));
        idle(3);
        tick();
        drive_insert(8'd70, 400);
        model_touch(8'd70, victim);
        next_response(response);
        expect_response(response, 1, 300 + n, 0, 0, "touch of the next victim");
        wait_drained();
        way_of(8'd70, tuple_of(300 + n), way);
        check(way == victim, "touched flow survives the insert of the same cycle");
      end
    end
    victim = model_victim(8'd70);
    model_touch(8'd70, victim);
    way_of(8'd70, tuple_of(400), way);
    check(way == victim, "insert takes the victim after the bypassed touch");

    // single-bit errors are corrected and written back
    foreach (tag_error_bits[i]) begin
      bit_index = tag_error_bits[i];
      tick();
      drive_write(frc_pkg::INS_RAW_TAG, 8'd60, WAYS - 1, {40'd0, tag_word(tuple_of(500), class_of(500)) ^ (128'd1 << bit_index)});
      tick();
      drive_write(frc_pkg::INS_RAW_RESULT, 8'd60, WAYS - 1, {104'd0, result_word(result_of(500))});
      wait_drained();
      lookup(8'd60, tuple_of(500), response);
      expect_response(response, 1, 500, 1, 0, $sformatf("tag bit %0d flipped", bit_index));
      wait_drained();
      lookup(8'd60, tuple_of(500), response);
      expect_response(response, 1, 500, 0, 0, $sformatf("tag bit %0d written back", bit_index));
      read_tag(8'd60, WAYS - 1, word);
      check(word == tag_word(tuple_of(500), class_of(500)), "corrected tag word in the SRAM");
    end
    foreach (result_error_bits[i]) begin
      bit_index = result_error_bits[i];
      tick();
      drive_write(frc_pkg::INS_RAW_RESULT, 8'd60, WAYS - 1, {104'd0, result_word(result_of(500)) ^ (64'd1 << bit_index)});
      wait_drained();
      lookup(8'd60, tuple_of(500), response);
      expect_response(response, 1, 500, 1, 0, $sformatf("result bit %0d flipped", bit_index));
      wait_drained();
      read_result(8'd60, WAYS - 1, short_word);
      check(short_word == result_word(result_of(500)), "corrected result word in the SRAM");
    end

    // double-bit errors clear the way
    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd61, 1, {40'd0, tag_word(tuple_of(501), class_of(501)) ^ 128'h0000_1000_0000_0000_0000_0000_0100_0000});
    tick();
    drive_write(frc_pkg::INS_RAW_RESULT, 8'd61, 1, {104'd0, result_word(result_of(501))});
    wait_drained();
    lookup(8'd61, tuple_of(501), response);
    expect_response(response, 0, 501, 0, 1, "double-bit tag error");
    wait_drained();
    lookup(8'd61, tuple_of(501), response);
    expect_response(response, 0, 501, 0, 0, "damaged way cleared");
    read_tag(8'd61, 1, word);
    read_result(8'd61, 1, short_word);
    check(word == '0 && short_word == '0, "cleared way holds zero words");

    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd62, 0, {40'd0, tag_word(tuple_of(502), class_of(502))});
    tick();
    drive_write(frc_pkg::INS_RAW_RESULT, 8'd62, 0, {104'd0, result_word(result_of(502)) ^ 64'h0000_0000_8000_0100});
    wait_drained();
    lookup(8'd62, tuple_of(502), response);
    expect_response(response, 0, 502, 0, 1, "double-bit result error");
    wait_drained();
    lookup(8'd62, tuple_of(502), response);
    expect_response(response, 0, 502, 0, 0, "way cleared after a result error");

    // a damaged way beside the way that holds the flow
    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd63, 0, {40'd0, tag_word(tuple_of(503), class_of(503)) ^ 128'h3});
    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd63, 2, {40'd0, tag_word(tuple_of(504), class_of(504))});
    tick();
    drive_write(frc_pkg::INS_RAW_RESULT, 8'd63, 2, {104'd0, result_word(result_of(504))});
    wait_drained();
    lookup(8'd63, tuple_of(504), response);
    expect_response(response, 1, 504, 0, 1, "hit beside a double-bit error");
    wait_drained();
    lookup(8'd63, tuple_of(504), response);
    expect_response(response, 1, 504, 0, 0, "hit after the other way was cleared");
    read_tag(8'd63, 0, word);
    check(word == '0, "damaged neighbour cleared");

    // no ECC write while the queue holds a write to the set
    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd64, 0, {40'd0, tag_word(tuple_of(505), class_of(505)) ^ (128'd1 << 40)});
    tick();
    drive_write(frc_pkg::INS_RAW_RESULT, 8'd64, 0, {104'd0, result_word(result_of(505))});
    wait_drained();
    tick();
    drive_lookup(8'd64, tuple_of(505));
    drive_write(frc_pkg::INS_RAW_TAG, 8'd64, 1, {40'd0, tag_word(tuple_of(506), class_of(506))});
    next_response(response);
    expect_response(response, 1, 505, 1, 0, "error found beside a queued write");
    wait_drained();
    read_tag(8'd64, 0, word);
    check(word == (tag_word(tuple_of(505), class_of(505)) ^ (128'd1 << 40)), "ECC write dropped");
    lookup(8'd64, tuple_of(505), response);
    expect_response(response, 1, 505, 1, 0, "error found again");
    wait_drained();
    read_tag(8'd64, 0, word);
    check(word == tag_word(tuple_of(505), class_of(505)), "ECC write on the next lookup");

    // clear of one set
    tick();
    clr_valid = 1'b1;
    clr_set = 8'd10;
    lru_model[10] = '0;
    idle(2);
    lookup(8'd10, tuple_of(1), response);
    expect_response(response, 0, 1, 0, 0, "flow gone after clr");
    for (int w = 0; w < WAYS; w++) begin
      read_tag(8'd10, w, word);
      read_result(8'd10, w, short_word);
      check(word == '0 && short_word == '0, "clr writes zero words");
    end

    // BIST entry drops a queued write
    tick();
    drive_lookup(8'd90, tuple_of(700));
    drive_insert(8'd91, 700);
    tick();
    drive_lookup(8'd90, tuple_of(700));
    tick();
    bist_en = 1'b1;
    idle(8);
    check(responses.size() <= 2, "lookups in flight may be dropped by BIST");
    responses.delete();
    issue_edges.delete();
    for (int a = 0; a < 256; a++) begin
      tick();
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(a);
      bist_pattern = frc_pkg::PATTERN_A;
    end
    for (int a = 0; a < 256; a++) begin
      tick();
      bist_ce = 1'b1;
      bist_addr = 8'(a);
      bist_check = 1'b1;
      bist_expect = frc_pkg::PATTERN_A;
    end
    idle(4);
    check(bist_fail == '0, "pattern A reads back");
    tick();
    bist_ce = 1'b1;
    bist_addr = 8'd7;
    bist_check = 1'b1;
    bist_expect = frc_pkg::PATTERN_B;
    idle(4);
    check(bist_fail == '1, "every SRAM fails an expected pattern B");
    tick();
    bist_clear = 1'b1;
    idle(2);
    check(bist_fail == '0, "bist_clear clears the fail bits");
    check(responses.size() == 0 && !ins_ready, "no traffic during BIST");
    tick();
    bist_en = 1'b0;
    idle(4);
    tick();
    drive_write(frc_pkg::INS_RAW_TAG, 8'd5, 1, {40'd0, {64{2'b10}} ^ 128'h1});
    tick();
    drive_write(frc_pkg::INS_RAW_RESULT, 8'd5, WAYS - 1, {104'd0, 64'hAAAA_AAAA_AAAA_AAAA ^ 64'h8000_0000_0000_0000});
    wait_drained();
    read_result(8'd91, 0, short_word);
    check(short_word == 64'hAAAA_AAAA_AAAA_AAAA, "write queued before BIST never lands");
    tick();
    bist_en = 1'b1;
    idle(2);
    tick();
    bist_ce = 1'b1;
    bist_addr = 8'd5;
    bist_check = 1'b1;
    bist_expect = frc_pkg::PATTERN_A;
    idle(4);
    check(bist_fail == ((2*WAYS)'(1) << 1 | (2*WAYS)'(1) << (2*WAYS - 1)), "fail bits name the SRAMs that differ");
    tick();
    bist_en = 1'b0;
    idle(4);
    check(bist_fail == ((2*WAYS)'(1) << 1 | (2*WAYS)'(1) << (2*WAYS - 1)), "fail bits held after BIST");

    // traffic resumes after the walk
    clear_all();
    tick();
    drive_insert(8'd200, 800);
    idle(1);
    lookup(8'd200, tuple_of(800), response);
    expect_response(response, 1, 800, 0, 0, "hit after BIST and walk");

    // random lookups and inserts over four sets
    for (int n = 0; n < RANDOM_FLOWS; n++) begin
      flow_way[n] = -1;
      last_way[n] = -1;
      evicted_edge[n] = -100000;
      insert_pending[n] = 1'b0;
    end
    for (int set = 0; set < 4; set++) begin
      for (int w = 0; w < WAYS; w++) begin
        set_flow[set][w] = -1;
      end
    end
    random_phase = 1'b1;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      tick();
      if (!ins_wait && $urandom_range(99) < 80) begin
        next_flow = $urandom_range(RANDOM_FLOWS - 1);
        drive_lookup(random_set(next_flow), tuple_of(1000 + next_flow));
        lookup_events.push_back('{next_flow, edge_count + 1});
      end
      if (ready_previous && $urandom_range(99) < 20) begin
        next_flow = $urandom_range(RANDOM_FLOWS - 1);
        if (flow_way[next_flow] < 0 && !insert_pending[next_flow] && edge_count - evicted_edge[next_flow] > UNSURE_EDGES) begin
          drive_insert(random_set(next_flow), 1000 + next_flow);
          insert_pending[next_flow] = 1'b1;
          insert_events.push_back('{next_flow, edge_count + 2});
        end
      end
    end
    idle(10);
    random_phase = 1'b0;
    check(pending_lookups.size() == 0 && lookup_events.size() == 0 && insert_events.size() == 0,
          "random traffic: every lookup answered");
    check(random_hits > 500 && random_misses > 100 && random_evictions > 20, "random traffic: hits, misses and evictions");
    $display("random traffic: %0d hits, %0d misses, %0d evictions, %0d lookups with either outcome allowed",
             random_hits, random_misses, random_evictions, random_unsure);
    responses.delete();

    // reset in mid-traffic, then a lookup in the first cycle after it
    tick();
    drive_lookup(8'd200, tuple_of(800));
    tick();
    drive_lookup(8'd200, tuple_of(800));
    rst_n = 1'b0;
    tick();
    idle(6);
    check(!rsp_valid && !ins_ready && bist_fail == '0, "reset clears responses, ready and fail bits");
    responses.delete();
    issue_edges.delete();
    rst_n = 1'b1;
    tick();
    drive_lookup(8'd200, tuple_of(800));
    next_response(response);
    expect_response(response, 1, 800, 0, 0, "lookup right after reset");

    idle(4);
    check(responses.size() == 0, "no extra responses");
    $display("frc_bank unit test, WAYS=%0d: %0d passed, %0d failed", WAYS, passed, failed);
    if (failed != 0) begin
      $fatal(1, "frc_bank unit test failed");
    end
    $finish;
  end

endmodule
