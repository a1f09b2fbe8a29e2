module frc_miss_unit_tb;
  import frc_pkg::*;

  logic           clk;
  logic           reset_n;
  logic           port_rst_n;
  logic           ports_open;
  logic           walk_active;
  logic [7:0]     walk_index;
  logic           bist_active;
  logic           accept;
  logic [103:0]   accept_tuple;
  logic [23:0]    accept_handle;
  logic           reserve_ok;
  logic           slot7_valid;
  logic           slot7_lookup;
  logic           slot7_hit;
  logic [7:0]     slot7_index;
  logic [103:0]   slot9_tuple;
  logic           dec_valid;
  logic [7:0]     dec_code;
  logic [23:0]    dec_handle;
  logic [3:0]     filter_enable;
  logic [15:0]    rare_window;
  logic [11:0]    rare_threshold;
  logic [7:0]     scan_threshold;
  logic [8*18-1:0] deny_list;
  logic [8:0]     free_nodes;
  logic           raw_valid;
  logic           raw_ready;
  logic [1:0]     raw_bank;
  logic [1:0]     raw_op;
  logic [7:0]     raw_set;
  logic [2:0]     raw_way;
  logic [127:0]   raw_data;
  logic [3:0]     ins_valid;
  logic [1:0]     ins_op;
  logic [7:0]     ins_set;
  logic [2:0]     ins_way;
  logic [167:0]   ins_data;
  logic [3:0]     ins_ready;
  logic           ev_result;
  logic           ev_insert;
  logic           ev_reject;
  logic           ev_duplicate;
  logic           ev_filter_drop;
  logic           bist_en;
  logic           bist_ce;
  logic           bist_we;
  logic [7:0]     bist_addr;
  logic [1:0]     bist_pattern;
  logic           bist_check;
  logic [1:0]     bist_expect;
  logic           bist_clear;
  logic [4:0]     bist_fail;
  logic           test_mode;
  logic           test_scan_en;
  logic           mis_ready;
  logic           mis_valid;
  logic [127:0]   mis_data;
  logic           res_valid;
  logic [191:0]   res_data;
  logic           res_ready;
  logic           rel_ready;
  logic           rel_valid;
  logic [95:0]    rel_data;

  frc_miss_handler dut (.*);

  initial clk = 1'b0;
  always #5 clk = !clk;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", edge_count, message);
  endtask

  // hash, written here from the definition
  function automatic logic [31:0] crc_of(input logic [103:0] tuple);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 103; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ tuple[i]) ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [103:0] make_tuple(input logic [31:0] source, input logic [31:0] destination,
                                              input logic [15:0] source_port, input logic [15:0] destination_port);
    return {source, destination, source_port, destination_port, 8'd6};
  endfunction

  function automatic logic [55:0] result_of(input logic [103:0] tuple);
    return tuple[55:0] ^ 56'h00A5A5_5A5A_0F0F;
  endfunction

  function automatic logic [7:0] class_of(input logic [103:0] tuple);
    return tuple[7:0] ^ tuple[47:40] ^ 8'h3C;
  endfunction

  // expected status of a tracked flow from the filters that the test enables
  logic [7:0] status_override [logic [103:0]];

  function automatic logic name_resolution_port(input logic [15:0] port);
    return port == 16'd53 || port == 16'd5353 || port == 16'd5355;
  endfunction

  function automatic logic [7:0] expected_status(input logic [103:0] tuple);
    logic [15:0] source_port;
    logic [15:0] destination_port;
    source_port = tuple[39:24];
    destination_port = tuple[23:8];
    if (status_override.exists(tuple)) begin
      return status_override[tuple];
    end
    if (filter_enable[0] && (name_resolution_port(source_port) || name_resolution_port(destination_port))) begin
      return STATUS_REJECT_DNS;
    end
    for (int k = 0; k < 8; k++) begin
      if (filter_enable[1] && deny_list[18*k + 17]
          && deny_list[18*k +: 16] == (deny_list[18*k + 16] ? source_port : destination_port)) begin
        return STATUS_REJECT_DENY;
      end
    end
    return STATUS_CACHED;
  endfunction

  // front model
  typedef struct {
    logic         lookup;
    logic [103:0] tuple;
    logic [23:0]  handle;
    int           accepted;
    logic         hit;
  } descriptor_t;

  typedef struct {
    logic [103:0] tuple;
    logic [7:0]   code;
    int           accepted;
  } packet_t;

  typedef struct {
    logic [103:0] tuple;
    logic [23:0]  handle;
    int           ready;
    logic         held;
  } job_t;

  descriptor_t request_queue [$];
  descriptor_t in_flight [int];
  int          inserted [logic [103:0]];
  packet_t     outstanding [logic [23:0]];
  logic [127:0] expected_mis [$];
  job_t        jobs [$];
  int          last_released [logic [103:0]];
  logic [7:0]  code_of [logic [23:0]];
  int          accepted_at [logic [23:0]];
  int          result_edge [logic [23:0]];
  logic [7:0]  released_status [logic [23:0]];
  logic        hdr_ready_now = 1'b0;
  logic        front_hold = 1'b0;
  logic        cores_auto = 1'b1;
  int          core_delay_min = 4;
  int          core_delay_max = 30;
  int          mis_ready_percent = 100;
  int          rel_ready_percent = 100;
  int          ins_ready_percent = 100;
  logic        res_transfer_pending = 1'b0;
  int          next_handle = 1;
  int          lookups = 0;
  int          misses = 0;
  int          parked = 0;
  int          untracked = 0;
  int          hits = 0;
  int          results_sent = 0;
  int          inserts = 0;
  int          rejects_seen = 0;
  int          releases = 0;
  int          ev_result_count = 0;
  int          ev_insert_count = 0;
  int          ev_reject_count = 0;
  int          ev_drop_count = 0;
  int          ev_duplicate_count = 0;
  int          first_decision = -1;
  int          raw_writes = 0;
  int          longest_result_gap = 0;
  int          shortest_result_gap = 1000;
  int          last_result_edge = -1;
  logic [142:0] raw_expected [$];

  // a repeated result, offered a set number of cycles after the first result of its handle is taken
  logic         repeat_armed = 1'b0;
  logic         repeat_offered = 1'b0;
  logic [103:0] repeat_tuple;
  logic [23:0]  repeat_handle;
  int           repeat_gap = 0;
  int           repeat_base = -1;
  int           repeat_taken = -1;
  int           repeats_due [logic [23:0]];
  int           repeats_outstanding = 0;
  int           repeat_releases = 0;

  function automatic logic bank_hit(input logic [103:0] tuple, input int accepted);
    return inserted.exists(tuple) && accepted >= inserted[tuple] - 1;
  endfunction

  function automatic logic [23:0] send_lookup(input logic [103:0] tuple);
    descriptor_t d;
    d.lookup = 1'b1;
    d.tuple = tuple;
    d.handle = 24'(next_handle);
    d.accepted = 0;
    d.hit = 1'b0;
    next_handle++;
    request_queue.push_back(d);
    return d.handle;
  endfunction

  function automatic void send_config();
    descriptor_t d;
    d.lookup = 1'b0;
    d.tuple = {24'(next_handle), 80'h0201_0000_0000_0000_0000};
    d.handle = 24'(next_handle);
    d.accepted = 0;
    d.hit = 1'b0;
    next_handle++;
    request_queue.push_back(d);
  endfunction

  // everything in flight is dropped by reset and BIST
  function automatic void drop_traffic();
    // a result offered in this cycle is withdrawn before the edge
    if (res_transfer_pending) begin
      results_sent--;
    end
    res_valid = 1'b0;
    res_transfer_pending = 1'b0;
    request_queue.delete();
    in_flight.delete();
    inserted.delete();
    outstanding.delete();
    expected_mis.delete();
    jobs.delete();
    last_released.delete();
    raw_expected.delete();
    repeat_armed = 1'b0;
    repeat_offered = 1'b0;
    repeats_due.delete();
    repeats_outstanding = 0;
  endfunction

  task automatic front_step(input int n);
    descriptor_t d;

    accept = in_flight.exists(n);
    if (accept) begin
      accept_tuple = in_flight[n].tuple;
      accept_handle = in_flight[n].handle;
    end

    slot7_valid = 1'b0;
    slot7_lookup = 1'b0;
    slot7_hit = 1'b0;
    if (in_flight.exists(n - 7)) begin
      d = in_flight[n - 7];
      d.hit = d.lookup && bank_hit(d.tuple, d.accepted);
      in_flight[n - 7] = d;
      slot7_valid = 1'b1;
      slot7_lookup = d.lookup;
      slot7_hit = d.hit;
      slot7_index = crc_of(d.tuple)[17:10];
    end

    if (in_flight.exists(n - 9)) begin
      d = in_flight[n - 9];
      if (!d.lookup && slot9_tuple != d.tuple) begin
        fail($sformatf("slot9_tuple %h for configuration handle %0d", slot9_tuple, d.handle));
      end
    end

    if (in_flight.exists(n - 10)) begin
      d = in_flight[n - 10];
      in_flight.delete(n - 10);
      if (dec_valid != (d.lookup && !d.hit)) begin
        fail($sformatf("dec_valid %0b for handle %0d", dec_valid, d.handle));
      end
      if (dec_handle != d.handle) begin
        fail($sformatf("dec_handle %0d for handle %0d", dec_handle, d.handle));
      end
      if (d.lookup && d.hit) begin
        hits++;
      end
      if (dec_valid) begin
        packet_t p;
        p.tuple = d.tuple;
        p.code = dec_code;
        p.accepted = d.accepted;
        code_of[d.handle] = dec_code;
        accepted_at[d.handle] = d.accepted;
        outstanding[d.handle] = p;
        case (dec_code)
          CODE_MISS: misses++;
          CODE_PARKED: parked++;
          CODE_UNTRACKED: untracked++;
          default: fail($sformatf("dec_code %h", dec_code));
        endcase
        if (dec_code == CODE_MISS || dec_code == CODE_UNTRACKED) begin
          expected_mis.push_back({d.tuple, d.handle});
        end
      end
    end

    // acceptance at the next edge, then hdr_ready for the next cycle
    if (hdr_ready_now && !front_hold && request_queue.size() > 0) begin
      d = request_queue.pop_front();
      d.accepted = n + 1;
      in_flight[n + 1] = d;
      if (d.lookup) begin
        lookups++;
      end
    end
    hdr_ready_now = reserve_ok && ports_open;
  endtask

  // cores, egress and bank models
  task automatic cores_step(input int n);
    logic [103:0] tuple;
    logic [23:0] handle;

    mis_ready = ($urandom_range(99) < mis_ready_percent);
    if (mis_valid && mis_ready) begin
      job_t job;
      if (expected_mis.size() == 0) begin
        fail("miss without a verdict");
      end else if (expected_mis[0] != mis_data) begin
        fail($sformatf("miss %h, expected %h", mis_data, expected_mis[0]));
        void'(expected_mis.pop_front());
      end else begin
        void'(expected_mis.pop_front());
      end
      job.tuple = mis_data[127:24];
      job.handle = mis_data[23:0];
      job.ready = n + $urandom_range(core_delay_max, core_delay_min);
      job.held = !cores_auto;
      jobs.push_back(job);
    end

    if (res_transfer_pending) begin
      res_valid = 1'b0;
      res_transfer_pending = 1'b0;
    end
    if (repeat_armed && repeat_base < 0 && result_edge.exists(repeat_handle)) begin
      repeat_base = result_edge[repeat_handle];
    end
    if (!res_valid && repeat_armed && repeat_base >= 0 && n + 1 >= repeat_base + repeat_gap) begin
      res_valid = 1'b1;
      res_data = {repeat_tuple, result_of(repeat_tuple), class_of(repeat_tuple), repeat_handle};
      repeat_armed = 1'b0;
      repeat_offered = 1'b1;
    end
    if (!res_valid) begin
      for (int i = 0; i < jobs.size(); i++) begin
        if (!jobs[i].held && jobs[i].ready <= n) begin
          res_valid = 1'b1;
          res_data = {jobs[i].tuple, result_of(jobs[i].tuple), class_of(jobs[i].tuple), jobs[i].handle};
          jobs.delete(i);
          break;
        end
      end
    end
    if (res_valid && res_ready && repeat_offered) begin
      repeat_offered = 1'b0;
      repeat_taken = n + 1;
    end
    if (res_valid && res_ready) begin
      res_transfer_pending = 1'b1;
      result_edge[res_data[23:0]] = n + 1;
      results_sent++;
      if (last_result_edge >= 0 && n + 1 - last_result_edge > longest_result_gap) begin
        longest_result_gap = n + 1 - last_result_edge;
      end
      if (last_result_edge >= 0 && n + 1 - last_result_edge < shortest_result_gap) begin
        shortest_result_gap = n + 1 - last_result_edge;
      end
      last_result_edge = n + 1;
    end

    rel_ready = ($urandom_range(99) < rel_ready_percent);
    if (rel_valid && rel_ready) begin
      check_release();
    end

    // every cycle of ins_valid is one write, allowed only after ins_ready in the cycle before. Here ins_ready
    // still holds the value that the last edge sampled.
    for (int b = 0; b < 4; b++) begin
      if (ins_valid[b]) begin
        if (!ins_ready[b]) begin
          fail($sformatf("write to bank %0d without ins_ready", b));
        end
        check_insert(b, n + 1);
      end
      ins_ready[b] = ($urandom_range(99) < ins_ready_percent);
    end

    if (ev_result) ev_result_count++;
    if (ev_insert) ev_insert_count++;
    if (ev_reject) ev_reject_count++;
    if (ev_filter_drop) ev_drop_count++;
    if (ev_duplicate) ev_duplicate_count++;
    if ((ev_insert || ev_reject) && first_decision < 0) begin
      first_decision = n;
    end
  endtask

  task automatic check_release();
    logic [23:0] handle;
    logic [55:0] result;
    logic [7:0] class_value;
    logic [7:0] status;
    packet_t p;

    {handle, result, class_value, status} = rel_data;
    releases++;
    if (status == STATUS_UNTRACKED && repeats_due.exists(handle) && repeats_due[handle] > 0) begin
      repeats_due[handle]--;
      repeats_outstanding--;
      repeat_releases++;
      if (result != result_of(repeat_tuple) || class_value != class_of(repeat_tuple)) begin
        fail($sformatf("repeated result of handle %0d released with the wrong result", handle));
      end
      return;
    end
    if (!outstanding.exists(handle)) begin
      fail($sformatf("release of unknown or repeated handle %0d", handle));
      return;
    end
    p = outstanding[handle];
    outstanding.delete(handle);
    released_status[handle] = status;
    if (result != result_of(p.tuple) || class_value != class_of(p.tuple)) begin
      fail($sformatf("release of handle %0d carries the wrong result", handle));
    end
    if ((status == STATUS_UNTRACKED) != (p.code == CODE_UNTRACKED)) begin
      fail($sformatf("handle %0d with code %h released with status %h", handle, p.code, status));
    end
    if (status != STATUS_UNTRACKED) begin
      if (status != expected_status(p.tuple)) begin
        fail($sformatf("handle %0d status %h, expected %h", handle, status, expected_status(p.tuple)));
      end
      if (last_released.exists(p.tuple) && last_released[p.tuple] >= p.accepted) begin
        fail($sformatf("handle %0d released out of order", handle));
      end
      last_released[p.tuple] = p.accepted;
    end
  endtask

  task automatic check_insert(input int bank, input int transfer);
    logic [103:0] tuple;
    logic [31:0] crc;

    if (ins_op != INS_INSERT) begin
      raw_writes++;
      if (raw_expected.size() == 0 || raw_expected[0] != {ins_set, ins_way, ins_op, 2'(bank), ins_data[127:0]}) begin
        fail("unexpected raw write");
      end
      if (raw_expected.size() > 0) begin
        void'(raw_expected.pop_front());
      end
      return;
    end
    tuple = ins_data[167:64];
    crc = crc_of(tuple);
    inserts++;
    if (crc[1:0] != 2'(bank) || crc[9:2] != ins_set) begin
      fail("insert to the wrong bank or set");
    end
    if (ins_data[63:0] != {class_of(tuple), result_of(tuple)}) begin
      fail("insert data");
    end
    if (inserted.exists(tuple)) begin
      fail("flow inserted twice");
    end
    if (expected_status(tuple) != STATUS_CACHED) begin
      fail("a flow that the filters reject was inserted");
    end
    inserted[tuple] = transfer;
  endtask

  // everything runs at the falling edge, so that inputs are stable for the next rising edge
  logic models_on = 1'b0;

  always @(negedge clk) begin
    if (models_on) begin
      front_step(edge_count);
      cores_step(edge_count);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(input int limit, input string name);
    int start;
    start = edge_count;
    while ((request_queue.size() > 0 || in_flight.size() > 0 || outstanding.size() > 0 || jobs.size() > 0
            || expected_mis.size() > 0 || dut.u_closing_table.entry_busy != 4'b0000 || repeat_armed
            || repeat_offered || repeats_outstanding > 0)
           && edge_count - start < limit) begin
      @(negedge clk);
    end
    if (edge_count - start >= limit) begin
      fail($sformatf("%s: traffic did not drain (%0d outstanding, %0d jobs, %0d queued)", name,
                     outstanding.size(), jobs.size(), request_queue.size()));
    end
    cycles(4);
  endtask

  task automatic release_jobs();
    foreach (jobs[i]) begin
      jobs[i].held = 1'b0;
    end
  endtask

  task automatic release_job(input logic [23:0] handle);
    foreach (jobs[i]) begin
      if (jobs[i].handle == handle) begin
        jobs[i].held = 1'b0;
      end
    end
  endtask

  task automatic wait_job(input logic [23:0] handle);
    int found;
    found = 0;
    for (int t = 0; t < 200 && found == 0; t++) begin
      foreach (jobs[i]) begin
        if (jobs[i].handle == handle) begin
          found = 1;
        end
      end
      if (found == 0) begin
        @(negedge clk);
      end
    end
    if (found == 0) begin
      fail($sformatf("handle %0d never reached the cores", handle));
    end
  endtask

  task automatic expect_code(input logic [23:0] handle, input logic [7:0] code, input string name);
    if (!code_of.exists(handle)) begin
      fail($sformatf("%s: handle %0d has no verdict", name, handle));
    end else if (code_of[handle] != code) begin
      fail($sformatf("%s: handle %0d code %h, expected %h", name, handle, code_of[handle], code));
    end
  endtask

  // reset, walk and BIST sequences
  task automatic walk();
    ports_open = 1'b0;
    walk_active = 1'b1;
    for (int i = 0; i < 256; i++) begin
      walk_index = 8'(i);
      @(negedge clk);
    end
    walk_active = 1'b0;
    walk_index = '0;
    inserted.delete();
    @(negedge clk);
    ports_open = 1'b1;
  endtask

  task automatic reset_slice(input int length);
    models_on = 1'b0;
    port_rst_n = 1'b0;
    reset_n = 1'b0;
    ports_open = 1'b0;
    accept = 1'b0;
    slot7_valid = 1'b0;
    hdr_ready_now = 1'b0;
    drop_traffic();
    cycles(length);
    port_rst_n = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    models_on = 1'b1;
    walk();
  endtask

  task automatic bist_access(input logic write, input logic [7:0] address, input logic [1:0] pattern,
                             input logic check);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = address;
    bist_pattern = pattern;
    bist_expect = pattern;
    bist_check = check;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b0;
  endtask

  // tests
  logic [103:0] flow_a;
  logic [103:0] flow_b;

  task automatic test_basic();
    logic [23:0] h1, h2, h3, h4;
    cores_auto = 1'b0;
    flow_a = make_tuple(32'h0A000001, 32'hC0A80001, 16'd1000, 16'd80);
    h1 = send_lookup(flow_a);
    h2 = send_lookup(flow_a);
    cycles(3);
    h3 = send_lookup(flow_a);
    wait_job(h1);
    cycles(5);
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(400, "basic");
    expect_code(h1, CODE_MISS, "basic");
    expect_code(h2, CODE_PARKED, "basic");
    expect_code(h3, CODE_PARKED, "basic");
    if (!inserted.exists(flow_a)) begin
      fail("basic: flow not inserted");
    end
    h4 = send_lookup(flow_a);
    wait_quiet(100, "basic hit");
    if (code_of.exists(h4)) begin
      fail("basic: lookup after the insert did not hit");
    end
  endtask

  task automatic test_new_flow_around_hit();
    logic [23:0] h1, h2;
    flow_b = make_tuple(32'h0A000002, 32'hC0A80002, 16'd1001, 16'd443);
    h1 = send_lookup(flow_b);
    void'(send_lookup(flow_a));
    h2 = send_lookup(flow_b);
    wait_quiet(400, "hit between");
    expect_code(h1, CODE_MISS, "hit between");
    expect_code(h2, CODE_PARKED, "hit between");
  endtask

  function automatic logic [103:0] colliding_tuple(input logic [103:0] tuple, input int seed);
    logic [103:0] other;
    for (int i = seed; i < seed + 200000; i++) begin
      other = make_tuple(32'(i) ^ 32'h5A000000, tuple[71:40], 16'd2000, 16'd8080);
      if (other != tuple && crc_of(other)[17:10] == crc_of(tuple)[17:10]) begin
        return other;
      end
    end
    return '0;
  endfunction

  // configuration slots among lookups keep their store entries to cycle 9, where slot9_tuple is checked
  task automatic test_config_slots();
    for (int i = 0; i < 48; i++) begin
      if (i % 3 == 0) begin
        send_config();
      end else if (i % 3 == 1) begin
        void'(send_lookup(flow_a));
      end else begin
        void'(send_lookup(make_tuple(32'h0C000000 + 32'(i), 32'hC0A80100, 16'(2000 + i), 16'd443)));
      end
    end
    wait_quiet(600, "configuration slots");
  endtask

  task automatic test_collision();
    logic [103:0] flow_h, flow_g;
    logic [23:0] h1, g1, g2, g3;
    flow_h = make_tuple(32'h0B000001, 32'hC0A80101, 16'd3000, 16'd25);
    flow_g = colliding_tuple(flow_h, 1);
    cores_auto = 1'b0;
    h1 = send_lookup(flow_h);
    g1 = send_lookup(flow_g);
    wait_job(g1);
    release_job(h1);
    wait_quiet_for(h1);
    cycles(20);
    g2 = send_lookup(flow_g);
    g3 = send_lookup(flow_g);
    wait_job(g2);
    release_job(g1);
    cycles(40);
    if (!outstanding.exists(g2) || !outstanding.exists(g3)) begin
      fail("collision: g1's result released the queue of g2");
    end
    if (outstanding.exists(g1)) begin
      fail("collision: g1 not released");
    end
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(400, "collision");
    expect_code(h1, CODE_MISS, "collision");
    expect_code(g1, CODE_UNTRACKED, "collision");
    expect_code(g2, CODE_MISS, "collision");
    expect_code(g3, CODE_PARKED, "collision");
  endtask

  task automatic wait_quiet_for(input logic [23:0] handle);
    for (int t = 0; t < 300 && outstanding.exists(handle); t++) begin
      @(negedge clk);
    end
    if (outstanding.exists(handle)) begin
      fail($sformatf("handle %0d was never released", handle));
    end
  endtask

  task automatic test_wrong_handle();
    logic [103:0] flow;
    logic [23:0] h1, h2, stray;
    packet_t p;
    flow = make_tuple(32'h0C000001, 32'hC0A80201, 16'd4000, 16'd22);
    cores_auto = 1'b0;
    h1 = send_lookup(flow);
    h2 = send_lookup(flow);
    wait_job(h1);
    // a result that echoes a handle other than the head's goes out alone
    stray = 24'hF00000 + 24'(h1);
    p.tuple = flow;
    p.code = CODE_UNTRACKED;
    p.accepted = 0;
    outstanding[stray] = p;
    jobs.push_back('{tuple: flow, handle: stray, ready: 0, held: 1'b0});
    wait_quiet_for(stray);
    cycles(20);
    if (!outstanding.exists(h1) || !outstanding.exists(h2)) begin
      fail("wrong handle: the stray result released the flow");
    end
    if (inserted.exists(flow)) begin
      fail("wrong handle: flow inserted by the parked packet's result");
    end
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(400, "wrong handle");
    if (!inserted.exists(flow)) begin
      fail("wrong handle: head result not inserted");
    end
  endtask

  task automatic test_dns_release();
    logic [103:0] flow;
    logic [23:0] h [4];
    flow = make_tuple(32'h0D000001, 32'h08080808, 16'd5353, 16'd53);
    cores_auto = 1'b0;
    for (int i = 0; i < 3; i++) begin
      h[i] = send_lookup(flow);
    end
    wait_job(h[0]);
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(400, "dns");
    expect_code(h[0], CODE_MISS, "dns");
    expect_code(h[1], CODE_PARKED, "dns");
    expect_code(h[2], CODE_PARKED, "dns");
    h[3] = send_lookup(flow);
    wait_quiet(400, "dns again");
    expect_code(h[3], CODE_MISS, "dns again");
  endtask

  task automatic test_deny();
    logic [103:0] flow;
    logic [23:0] h1;
    flow = make_tuple(32'h0D000002, 32'h08080809, 16'd40000, 16'd1433);
    h1 = send_lookup(flow);
    wait_quiet(400, "deny");
    expect_code(h1, CODE_MISS, "deny");
    if (inserted.exists(flow)) begin
      fail("deny: flow inserted");
    end
  endtask

  // multicast DNS and LLMNR in either port, and a neighbouring port that passes
  task automatic test_name_resolution_ports();
    logic [103:0] flow;
    logic [23:0] handle;
    logic [15:0] source_ports [5] = '{16'd5353, 16'd40011, 16'd5355, 16'd40013, 16'd5354};
    logic [15:0] destination_ports [5] = '{16'd40010, 16'd5353, 16'd40012, 16'd5355, 16'd5354};
    logic [7:0] expected;
    for (int i = 0; i < 5; i++) begin
      flow = make_tuple(32'h0D100001 + 32'(i), 32'h08080810, source_ports[i], destination_ports[i]);
      expected = i < 4 ? STATUS_REJECT_DNS : STATUS_CACHED;
      handle = send_lookup(flow);
      wait_quiet(400, "name resolution ports");
      expect_code(handle, CODE_MISS, "name resolution ports");
      if (!released_status.exists(handle) || released_status[handle] != expected) begin
        fail($sformatf("name resolution ports: ports %0d to %0d released %h, expected %h", source_ports[i],
                       destination_ports[i], released_status.exists(handle) ? released_status[handle] : 8'hXX,
                       expected));
      end
      if (inserted.exists(flow) != (expected == STATUS_CACHED)) begin
        fail($sformatf("name resolution ports: ports %0d to %0d inserted %0b", source_ports[i], destination_ports[i],
                       inserted.exists(flow)));
      end
    end
  endtask

  // New flows every other cycle, whose misses keep the filter update queue full. Each step ends just after the
  // models at the falling edge, so that a job released here is offered at the next falling edge.
  int background_flows = 0;
  bit background_paused = 1'b0;

  function automatic logic [103:0] next_background_flow();
    background_flows++;
    return make_tuple(32'h78000000 + 32'(background_flows), 32'h90000000 ^ 32'(background_flows * 7919),
                      16'(10000 + background_flows % 20000), 16'd443);
  endfunction

  task automatic background(input int count);
    repeat (count) begin
      if (edge_count % 2 == 0 && !background_paused) begin
        void'(send_lookup(next_background_flow()));
      end
      @(negedge clk);
      #1;
    end
  endtask

  function automatic logic [103:0] colliding_with_ports(input logic [103:0] tuple, input int seed,
                                                       input logic [15:0] source_port,
                                                       input logic [15:0] destination_port);
    logic [103:0] other;
    for (int i = seed; i < seed + 200000; i++) begin
      other = make_tuple(32'(i) ^ 32'h5B000000, tuple[71:40], source_port, destination_port);
      if (other != tuple && crc_of(other)[17:10] == crc_of(tuple)[17:10]) begin
        return other;
      end
    end
    return '0;
  endfunction

  // Every result asks the filters for an outcome, tracked or not, and the outcomes return in order. An update write
  // can hold back the lookup of an untracked result, and the results behind it must still get their own outcomes.
  // The held flow keeps its pending entry, so that a result of a flow with the same index is untracked.
  int  outcome_cases [int];
  int  outcome_cases_held_back [int];
  int  outcome_cases_owed [int];
  bit  lookup_held_back [int];
  bit  watch_lookups = 1'b0;
  bit  owed_met_tracked;
  logic [23:0] watched_handle;

  // a result taken at edge e starts its lookup in the next cycle
  always @(posedge clk) begin
    if (watch_lookups && dut.u_filters.lookup_start && !dut.u_filters.lookup_grant) begin
      lookup_held_back[edge_count] = 1'b1;
    end
  end

  // the untracked result's outcome returns while the tracked result waits in stage 2 for its own
  always @(posedge clk) begin
    if (watch_lookups && dut.u_result_path.done_owed && dut.u_result_path.s2_valid
        && !dut.u_result_path.s2_filter_done && dut.u_result_path.s2_handle == watched_handle) begin
      owed_met_tracked = 1'b1;
    end
  end

  task automatic run_outcome_case(input logic [103:0] held, input logic [23:0] held_handle,
                                  input logic untracked_rejected, input int target, input int phase, input int k,
                                  input int burst = 0);
    logic [103:0] untracked_flow;
    logic [103:0] tracked_flow;
    logic [23:0] untracked_handle;
    logic [23:0] tracked_handle;
    logic [15:0] rejected_source [5] = '{16'd40100, 16'd53, 16'd40100, 16'd5355, 16'd6000};
    logic [15:0] rejected_destination [5] = '{16'd1433, 16'd40101, 16'd5353, 16'd40101, 16'd40101};
    logic [7:0] rejected_status [5] = '{STATUS_REJECT_DENY, STATUS_REJECT_DNS, STATUS_REJECT_DNS, STATUS_REJECT_DNS,
                                        STATUS_REJECT_DENY};
    logic [7:0] expected;
    int gap;
    string name;
    name = $sformatf("filter outcome case %0d", k);

    // quiet start, so that the tracked flow meets no pending entry of the background
    while (request_queue.size() > 0 || in_flight.size() > 0 || outstanding.size() > 1 || jobs.size() > 1) begin
      @(negedge clk);
    end

    if (untracked_rejected) begin
      untracked_flow = colliding_with_ports(held, 1 + 1000 * k, rejected_source[k % 5], rejected_destination[k % 5]);
      tracked_flow = make_tuple(32'h0E200000 + 32'(k), 32'h0A0A0C0C, 16'd60473, 16'd46065);
    end else begin
      untracked_flow = colliding_with_ports(held, 1 + 1000 * k, 16'd40200, 16'd8080);
      tracked_flow = make_tuple(32'h0E200000 + 32'(k), 32'h0A0A0C0C, rejected_source[k % 5],
                                rejected_destination[k % 5]);
    end
    while (crc_of(tracked_flow)[17:10] == crc_of(held)[17:10]) begin
      tracked_flow[71:40] = tracked_flow[71:40] + 32'd1;
    end
    expected = untracked_rejected ? STATUS_CACHED : rejected_status[k % 5];

    cores_auto = 1'b0;
    untracked_handle = send_lookup(untracked_flow);
    tracked_handle = send_lookup(tracked_flow);
    wait_job(tracked_handle);
    watched_handle = tracked_handle;
    owed_met_tracked = 1'b0;
    if (burst == 0) begin
      cores_auto = 1'b1;
      background(16 + phase);
    end else begin
      // New flows back to back, then no lookups. Their updates keep the filters writing after the last miss read, so
      // that a write can hold back the untracked lookup while the pending table grants every result read.
      background_paused = 1'b1;
      repeat (burst) begin
        void'(send_lookup(next_background_flow()));
      end
      background(burst + phase);
    end

    // background results wait while the two are taken, so that the gap between them is the one asked for
    cores_auto = 1'b0;
    foreach (jobs[i]) begin
      if (jobs[i].handle != untracked_handle && jobs[i].handle != tracked_handle) begin
        jobs[i].held = 1'b1;
      end
    end
    release_job(untracked_handle);
    while (!result_edge.exists(untracked_handle)) begin
      background(1);
    end
    while (edge_count < result_edge[untracked_handle] + target - 2) begin
      background(1);
    end
    release_job(tracked_handle);
    while (!result_edge.exists(tracked_handle)) begin
      background(1);
    end
    cores_auto = 1'b1;
    foreach (jobs[i]) begin
      if (jobs[i].handle != held_handle) begin
        jobs[i].held = 1'b0;
      end
    end
    background(8);
    background_paused = 1'b0;
    wait_quiet_for(untracked_handle);
    wait_quiet_for(tracked_handle);

    gap = result_edge[tracked_handle] - result_edge[untracked_handle];
    outcome_cases[100 * untracked_rejected + gap]++;
    if (lookup_held_back.exists(result_edge[untracked_handle])) begin
      outcome_cases_held_back[100 * untracked_rejected + gap]++;
    end
    if (owed_met_tracked) begin
      outcome_cases_owed[untracked_rejected]++;
    end

    expect_code(untracked_handle, CODE_UNTRACKED, name);
    expect_code(tracked_handle, CODE_MISS, name);
    if (!released_status.exists(tracked_handle) || released_status[tracked_handle] != expected) begin
      fail($sformatf("%s: tracked result taken %0d cycles after an untracked one released %h, expected %h", name, gap,
                     released_status.exists(tracked_handle) ? released_status[tracked_handle] : 8'hXX, expected));
    end
    if (inserted.exists(tracked_flow) != (expected == STATUS_CACHED)) begin
      fail($sformatf("%s: tracked result with status %h inserted %0b", name, expected, inserted.exists(tracked_flow)));
    end
  endtask

  task automatic test_untracked_outcomes();
    logic [103:0] held;
    logic [23:0] held_handle;
    string label;
    int key;
    int k;
    held = make_tuple(32'h0E2F0001, 32'h0A0A0D0D, 16'd6300, 16'd6301);
    core_delay_min = 5;
    core_delay_max = 5;
    cores_auto = 1'b0;
    held_handle = send_lookup(held);
    wait_job(held_handle);
    watch_lookups = 1'b1;
    k = 0;
    for (int rejected = 1; rejected >= 0; rejected--) begin
      for (int target = 1; target <= 5; target++) begin
        for (int phase = 0; phase < 9; phase++) begin
          run_outcome_case(held, held_handle, 1'(rejected), target, phase, k);
          k++;
        end
      end
    end

    // tracked result three cycles behind, in stage 2 when the held-back outcome returns
    for (int rejected = 1; rejected >= 0; rejected--) begin
      for (int phase = 0; phase < 18; phase++) begin
        run_outcome_case(held, held_handle, 1'(rejected), 3, phase, k, 6);
        k++;
      end
    end
    watch_lookups = 1'b0;
    release_job(held_handle);
    cores_auto = 1'b1;
    wait_quiet(600, "filter outcomes");
    core_delay_min = 4;
    core_delay_max = 30;

    // The fault needs the untracked result's lookup held back and the tracked result close behind it, so the sweep
    // must have reached both gaps at which the outcome can go astray.
    for (int rejected = 1; rejected >= 0; rejected--) begin
      label = rejected ? "untracked result rejected" : "tracked result rejected";
      for (int gap = 2; gap <= 5; gap++) begin
        key = 100 * rejected + gap;
        $display("filter outcomes, %s: %0d cases at a gap of %0d cycles, %0d with the untracked lookup held back",
                 label, outcome_cases.exists(key) ? outcome_cases[key] : 0, gap,
                 outcome_cases_held_back.exists(key) ? outcome_cases_held_back[key] : 0);
        if ((gap == 3 || gap == 4) && !outcome_cases_held_back.exists(key)) begin
          fail($sformatf("filter outcomes, %s: no case at a gap of %0d cycles with the lookup held back", label, gap));
        end
      end

      // an owed outcome must also have returned while the tracked result waited in stage 2 for its own
      $display("filter outcomes, %s: %0d cases with an owed outcome back while the tracked result waited in stage 2",
               label, outcome_cases_owed.exists(rejected) ? outcome_cases_owed[rejected] : 0);
      if (!outcome_cases_owed.exists(rejected)) begin
        fail($sformatf("filter outcomes, %s: no owed outcome back while the tracked result waited in stage 2", label));
      end
    end
  endtask

  // lookups of one flow every cycle while its result is decided
  task automatic test_decision_cycle(input logic rejected);
    logic [103:0] flow;
    logic [23:0] handles [$];
    int decision;
    int early_count;
    int late_count;
    logic new_life;
    flow = make_tuple(32'h0E000001 + 32'(rejected), 32'h0A0A0A0A, 16'd6100, rejected ? 16'd53 : 16'd6101);
    core_delay_min = 4;
    core_delay_max = 4;
    cores_auto = 1'b0;
    handles.push_back(send_lookup(flow));
    wait_job(handles[0]);
    cores_auto = 1'b1;
    release_jobs();
    first_decision = -1;
    for (int i = 0; i < 40; i++) begin
      handles.push_back(send_lookup(flow));
      @(negedge clk);
    end
    decision = first_decision;
    core_delay_min = 4;
    core_delay_max = 30;
    wait_quiet(600, "decision cycle");
    if (decision < 0) begin
      fail("decision cycle: no decision seen during the stream");
    end
    early_count = 0;
    late_count = 0;
    new_life = 1'b0;
    foreach (handles[i]) begin
      if (i == 0 || !code_of.exists(handles[i])) begin
        continue;
      end
      if (accepted_at[handles[i]] < decision) begin
        early_count++;
        if (code_of[handles[i]] != CODE_PARKED) begin
          fail($sformatf("decision cycle: handle %0d accepted before %0d not parked", handles[i], decision));
        end
      end else begin
        // once the entry is freed a new miss may start another queue
        late_count++;
        if (code_of[handles[i]] == CODE_MISS) begin
          new_life = 1'b1;
        end
        if (code_of[handles[i]] == CODE_PARKED && !new_life) begin
          fail($sformatf("decision cycle: handle %0d accepted at or after %0d parked", handles[i], decision));
        end
      end
    end
    if (early_count == 0 || (rejected && late_count == 0) || (!rejected && late_count != 0)) begin
      fail($sformatf("decision cycle: stream did not straddle the decision (%0d before, %0d after)", early_count, late_count));
    end
  endtask

  // one lookup of a rejected flow at each distance from its result, so that the last packet that may park
  // meets a short queue
  task automatic test_closing_window();
    logic [103:0] flow;
    logic [23:0] first;
    logic [23:0] probe;
    int parked_seen;
    int late_seen;
    parked_seen = 0;
    late_seen = 0;
    for (int k = 0; k < 12; k++) begin
      flow = make_tuple(32'h0E100000 + 32'(k), 32'h0A0A0B0B, 16'd6200, 16'd53);
      cores_auto = 1'b0;
      first = send_lookup(flow);
      wait_job(first);
      first_decision = -1;
      release_job(first);
      while (!result_edge.exists(first)) begin
        @(negedge clk);
      end
      while (edge_count < result_edge[first] + k - 1) begin
        @(negedge clk);
      end
      probe = send_lookup(flow);
      cores_auto = 1'b1;
      wait_quiet(300, "closing window");
      release_jobs();
      wait_quiet(300, "closing window");
      if (!code_of.exists(probe) || first_decision < 0) begin
        fail("closing window: probe or decision missing");
      end else if (accepted_at[probe] < first_decision) begin
        parked_seen++;
        if (code_of[probe] != CODE_PARKED) begin
          fail($sformatf("closing window: probe accepted %0d cycles before the decision not parked",
                         first_decision - accepted_at[probe]));
        end
      end else begin
        // untracked while the entry closes, or a new miss once it is freed
        late_seen++;
        if (code_of[probe] == CODE_PARKED) begin
          fail($sformatf("closing window: probe accepted %0d cycles after the decision parked",
                         accepted_at[probe] - first_decision));
        end
      end
    end
    if (parked_seen < 2 || late_seen < 2) begin
      fail($sformatf("closing window: probes did not straddle the decision (%0d, %0d)", parked_seen, late_seen));
    end
  endtask

  // repeated results: a second result with the same tuple and head handle as a tracked one
  int repeat_cases = 0;
  int duplicates_expected = 0;

  task automatic arm_repeat(input logic [103:0] tuple, input logic [23:0] handle, input int gap);
    repeat_tuple = tuple;
    repeat_handle = handle;
    repeat_gap = gap;
    repeat_base = -1;
    repeat_taken = -1;
    repeats_due[handle] = repeats_due.exists(handle) ? repeats_due[handle] + 1 : 1;
    repeats_outstanding++;
    repeat_armed = 1'b1;
  endtask

  // one lookup that misses and one that parks behind it, decided before the first result returns
  task automatic start_repeat_flow(input logic rejected, output logic [103:0] flow, output logic [23:0] h1,
                                   output logic [23:0] h2);
    repeat_cases++;
    flow = make_tuple(32'h66000001, 32'h0D0D0D0D, 16'd6600 + 16'(repeat_cases), rejected ? 16'd53 : 16'd6601);
    cores_auto = 1'b0;
    h1 = send_lookup(flow);
    h2 = send_lookup(flow);
    wait_job(h1);
    while (in_flight.size() > 0 || request_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic check_repeat(input string name, input logic [103:0] flow, input logic [23:0] h1, input logic [23:0] h2,
                              input logic rejected, input int inserts_start, input int decisions_start,
                              input int duplicates_start, input int releases_start, input int duplicates);
    expect_code(h1, CODE_MISS, name);
    expect_code(h2, CODE_PARKED, name);
    if (inserts - inserts_start != (rejected ? 0 : 1)) begin
      fail($sformatf("%s: %0d inserts of the flow", name, inserts - inserts_start));
    end
    if (ev_insert_count + ev_reject_count - decisions_start != 1) begin
      fail($sformatf("%s: %0d closing entries for one flow", name, ev_insert_count + ev_reject_count - decisions_start));
    end
    if (repeat_releases - releases_start != 1 || repeats_due[h1] != 0) begin
      fail($sformatf("%s: repeated result released %0d times untracked", name, repeat_releases - releases_start));
    end
    duplicates_expected += duplicates;
    if (ev_duplicate_count - duplicates_start != duplicates) begin
      fail($sformatf("%s: %0d duplicates counted, expected %0d", name, ev_duplicate_count - duplicates_start,
                     duplicates));
    end
    $display("%s: taken %0d cycles after the first, %0d duplicates counted", name, repeat_taken - repeat_base,
             ev_duplicate_count - duplicates_start);
  endtask

  task automatic test_repeat(input int gap, input logic rejected);
    logic [103:0] flow;
    logic [23:0] h1, h2;
    int inserts_start, decisions_start, duplicates_start, releases_start;
    string name;
    name = $sformatf("repeat at a gap of %0d cycles", gap);
    if (rejected) begin
      name = {name, ", rejected flow"};
    end
    start_repeat_flow(rejected, flow, h1, h2);
    inserts_start = inserts;
    decisions_start = ev_insert_count + ev_reject_count;
    duplicates_start = ev_duplicate_count;
    releases_start = repeat_releases;
    arm_repeat(flow, h1, gap);
    release_job(h1);
    cores_auto = 1'b1;
    wait_quiet(400, name);
    check_repeat(name, flow, h1, h2, rejected, inserts_start, decisions_start, duplicates_start, releases_start, 1);
  endtask

  // once the pending entry is freed the result finds no entry, and it is not a duplicate
  task automatic test_repeat_after_free();
    logic [103:0] flow;
    logic [23:0] h1, h2;
    int inserts_start, decisions_start, duplicates_start, releases_start;
    string name;
    name = "repeat after the free";
    start_repeat_flow(1'b0, flow, h1, h2);
    inserts_start = inserts;
    decisions_start = ev_insert_count + ev_reject_count;
    duplicates_start = ev_duplicate_count;
    releases_start = repeat_releases;
    release_job(h1);
    cores_auto = 1'b1;
    wait_quiet(400, name);
    if (dut.u_pending_table.entry_valid[crc_of(flow)[17:10]]) begin
      fail($sformatf("%s: pending entry still valid", name));
    end
    arm_repeat(flow, h1, 0);
    wait_quiet(400, name);
    check_repeat(name, flow, h1, h2, 1'b0, inserts_start, decisions_start, duplicates_start, releases_start, 0);
  endtask

  // The release port stops while the repeated result waits to leave alone. One cycle of rel_ready then lets the
  // flow's packets out, and the flow leaves the closing table while the repeated result still waits.
  task automatic test_repeat_at_leave();
    logic [103:0] flow;
    logic [23:0] h1, h2;
    int inserts_start, decisions_start, duplicates_start, releases_start;
    string name;
    name = "repeat waiting at the leave";
    start_repeat_flow(1'b0, flow, h1, h2);
    inserts_start = inserts;
    decisions_start = ev_insert_count + ev_reject_count;
    duplicates_start = ev_duplicate_count;
    releases_start = repeat_releases;
    arm_repeat(flow, h1, 4);
    rel_ready_percent = 0;
    release_job(h1);
    cores_auto = 1'b1;
    while ((dut.u_closing_table.entry_busy & dut.u_closing_table.entry_done) == 4'b0000) begin
      @(negedge clk);
    end
    cycles(4);
    rel_ready_percent = 100;
    @(negedge clk);
    rel_ready_percent = 0;
    cycles(12);
    rel_ready_percent = 100;
    wait_quiet(400, name);
    check_repeat(name, flow, h1, h2, 1'b0, inserts_start, decisions_start, duplicates_start, releases_start, 1);
  endtask

  task automatic test_long_queue();
    logic [103:0] flow;
    logic [23:0] h1;
    flow = make_tuple(32'h0F000001, 32'h0B0B0B0B, 16'd7000, 16'd7001);
    cores_auto = 1'b0;
    h1 = send_lookup(flow);
    for (int i = 0; i < 199; i++) begin
      void'(send_lookup(flow));
    end
    wait_job(h1);
    while (request_queue.size() > 0 || in_flight.size() > 0) begin
      @(negedge clk);
    end
    if (free_nodes != 9'd55) begin
      fail($sformatf("long queue: %0d free nodes with 201 in use", free_nodes));
    end
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(1000, "long queue");
    if (parked < 199) begin
      fail("long queue: packets not parked");
    end
  endtask

  task automatic test_backpressure();
    mis_ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      void'(send_lookup(make_tuple(32'h10000000 + 32'(i), 32'h0C0C0C0C, 16'(8000 + i), 16'd8443)));
    end
    cycles(100);
    if (request_queue.size() == 0) begin
      fail("backpressure: every lookup was accepted with the cores stopped");
    end
    mis_ready_percent = 100;
    wait_quiet(1000, "backpressure");
  endtask

  task automatic test_raw_write();
    raw_bank = 2'd2;
    raw_op = INS_RAW_TAG;
    raw_set = 8'h5C;
    raw_way = 3'd3;
    raw_data = {4{32'hDEADBEEF}};
    raw_expected.push_back({raw_set, raw_way, raw_op, raw_bank, raw_data});
    raw_valid = 1'b1;
    #1;
    while (!raw_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    raw_valid = 1'b0;
    cycles(10);
    if (raw_writes != 1 || raw_expected.size() != 0) begin
      fail("raw write not seen at the bank");
    end
  endtask

  task automatic test_scan_filter();
    logic [103:0] flows [5];
    logic [23:0] h [5];
    filter_enable = 4'b1000;
    scan_threshold = 8'd3;
    cores_auto = 1'b0;
    for (int i = 0; i < 4; i++) begin
      flows[i] = make_tuple(32'h11000001, 32'h20000000 + (32'(i) << 20), 16'd9000, 16'd9001);
      h[i] = send_lookup(flows[i]);
      status_override[flows[i]] = STATUS_REJECT_SCAN;
    end
    flows[4] = make_tuple(32'h22000001, 32'h30000000, 16'd9000, 16'd9001);
    h[4] = send_lookup(flows[4]);
    wait_job(h[4]);
    cycles(20);
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(600, "scan filter");
    for (int i = 0; i < 5; i++) begin
      expect_code(h[i], CODE_MISS, "scan filter");
    end
    filter_enable = 4'b0011;
  endtask

  task automatic test_rare_filter();
    logic [103:0] flows [4];
    logic [23:0] h [4];
    filter_enable = 4'b0100;
    rare_window = 16'd4;
    rare_threshold = 12'd2;
    cores_auto = 1'b0;
    // three misses to port 5000 and one to port 6000 fill one window of four updates
    for (int i = 0; i < 3; i++) begin
      flows[i] = make_tuple(32'h33000001 + 32'(i), 32'h40000000, 16'd9100, 16'd5000);
      status_override[flows[i]] = STATUS_CACHED;
    end
    flows[3] = make_tuple(32'h33000010, 32'h40000000, 16'd9100, 16'd6000);
    status_override[flows[3]] = STATUS_REJECT_RARE;
    for (int i = 0; i < 4; i++) begin
      h[i] = send_lookup(flows[i]);
    end
    wait_job(h[3]);
    cycles(20);
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(600, "rare filter");
    filter_enable = 4'b0011;
    rare_window = 16'd512;
    rare_threshold = 12'd2;
  endtask

  // Flow F opens a window with a miss to port 443, and the window's last update is an untracked packet to the same
  // word. F's result is taken at each offset from that packet's acceptance, so that some filter reads fall between
  // the update's entry to the queue, which moves the window on, and its write to the word.
  logic [103:0] edge_flows [16];
  logic [23:0]  edge_handles [16];
  logic [103:0] edge_flow;
  bit           watch_window_edge = 1'b0;
  int           edge_entries;
  int           edge_writes;
  int           edge_entry_cycle;
  int           edge_write_cycle;
  int           edge_read_cycle;
  int           edge_decision_cycle;

  // cycles of the last update's entry and write, and of F's read and decision
  always @(posedge clk) begin
    if (watch_window_edge) begin
      if (dut.u_filters.queue_accept) begin
        edge_entries++;
        if (edge_entries == 16) begin
          edge_entry_cycle = edge_count;
        end
      end
      if (dut.u_filters.update_write) begin
        edge_writes++;
        if (edge_writes == 16) begin
          edge_write_cycle = edge_count;
        end
      end
      if (dut.u_filters.lookup_d2 && edge_read_cycle >= 0 && edge_decision_cycle < 0) begin
        edge_decision_cycle = edge_count;
      end
      if (dut.u_filters.lookup_read && dut.u_filters.lookup_tuple == edge_flow && edge_read_cycle < 0) begin
        edge_read_cycle = edge_count;
      end
    end
  end

  // the filter configuration and core delays that the other tests run with
  function automatic void filter_defaults();
    filter_enable = 4'b0011;
    rare_window = 16'd512;
    rare_threshold = 12'd2;
    core_delay_min = 4;
    core_delay_max = 30;
  endfunction

  // the tuple, or one with its destination address moved on, whose pending index no tuple in taken holds
  function automatic logic [103:0] own_pending_index(input logic [103:0] tuple, ref bit taken [logic [7:0]]);
    while (taken.exists(crc_of(tuple)[17:10])) begin
      tuple[71:40] = tuple[71:40] + 32'd1;
    end
    taken[crc_of(tuple)[17:10]] = 1'b1;
    return tuple;
  endfunction

  // a cached flow's release status, its insert, and a later lookup that hits
  task automatic expect_cached(input logic [23:0] handle, input logic [103:0] flow, input string name);
    logic [23:0] probe;
    int hits_start;
    if (!released_status.exists(handle) || released_status[handle] != STATUS_CACHED) begin
      fail($sformatf("%s: released %h, expected %h", name,
                     released_status.exists(handle) ? released_status[handle] : 8'hXX, STATUS_CACHED));
    end
    if (!inserted.exists(flow)) begin
      fail($sformatf("%s: flow not inserted", name));
    end else begin
      hits_start = hits;
      probe = send_lookup(flow);
      wait_quiet(100, name);
      if (code_of.exists(probe) || hits != hits_start + 1) begin
        fail($sformatf("%s: lookup after the insert did not hit", name));
      end
    end
  endtask

  function automatic int accepted_edge(input logic [23:0] handle);
    foreach (in_flight[e]) begin
      if (in_flight[e].handle == handle) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic run_rare_window_case(input int offset, inout int edge_cases, inout string edge_offsets);
    int accept_edge;
    int last_edge;
    string name;
    name = $sformatf("rare window edge, result %0d cycles after the last update", offset);

    reset_slice(1);
    edge_flow = edge_flows[8];
    edge_entries = 0;
    edge_writes = 0;
    edge_entry_cycle = -1;
    edge_write_cycle = -1;
    edge_read_cycle = -1;
    edge_decision_cycle = -1;
    watch_window_edge = 1'b1;
    cycles(4);
    #1;

    // two windows of updates 5 cycles apart, every result held
    cores_auto = 1'b0;
    accept_edge = edge_count + 2;
    for (int i = 0; i < 16; i++) begin
      while (edge_count < accept_edge - 2) begin
        @(negedge clk);
        #1;
      end
      edge_handles[i] = send_lookup(edge_flows[i]);
      @(negedge clk);
      #1;
      if (accepted_edge(edge_handles[i]) != accept_edge) begin
        fail($sformatf("%s: update %0d accepted at %0d, expected %0d", name, i, accepted_edge(edge_handles[i]),
                       accept_edge));
      end
      accept_edge += 5;
    end
    last_edge = accepted_edge(edge_handles[15]);

    // F's result at the offset asked for
    while (edge_count < last_edge + offset - 2) begin
      @(negedge clk);
      #1;
    end
    wait_job(edge_handles[8]);
    release_job(edge_handles[8]);
    while (!result_edge.exists(edge_handles[8]) && edge_count < last_edge + offset + 40) begin
      @(negedge clk);
      #1;
    end
    if (!result_edge.exists(edge_handles[8]) || result_edge[edge_handles[8]] != last_edge + offset) begin
      fail($sformatf("%s: result not taken at edge %0d", name, last_edge + offset));
    end

    // The other results wait for the last update's write. Taken earlier, the results of the other flows to port
    // 443 would meet the same edge and their status would depend on the order.
    wait_quiet_for(edge_handles[8]);
    for (int t = 0; t < 100 && edge_writes < 16; t++) begin
      @(negedge clk);
    end
    if (edge_writes < 16) begin
      fail($sformatf("%s: %0d updates written, expected 16", name, edge_writes));
    end
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(600, name);
    watch_window_edge = 1'b0;

    // verdicts and F's release
    for (int i = 0; i < 16; i++) begin
      expect_code(edge_handles[i], i == 15 ? CODE_UNTRACKED : CODE_MISS, name);
    end
    expect_cached(edge_handles[8], edge_flows[8], name);

    // read before the write, decided after the entry
    if (edge_read_cycle >= 0 && edge_read_cycle < edge_write_cycle && edge_decision_cycle > edge_entry_cycle) begin
      edge_cases++;
      edge_offsets = $sformatf("%s %0d", edge_offsets, offset);
    end
  endtask

  task automatic test_rare_window_edge();
    int edge_cases;
    string edge_offsets;
    logic [15:0] destination_port;
    bit taken [logic [7:0]];
    filter_enable = 4'b0100;
    rare_window = 16'd8;
    rare_threshold = 12'd2;
    core_delay_min = 4;
    core_delay_max = 4;

    // Window 0 holds two updates of port 443, window 1 opens with F and closes with an untracked packet to port
    // 443. The other ports take one word each, so their flows are rejected in any order.
    for (int i = 0; i < 15; i++) begin
      destination_port = (i == 2 || i == 5 || i == 8) ? 16'd443 : 16'h1000 + 16'(i);
      edge_flows[i] = own_pending_index(make_tuple(32'h0F310000 + 32'(i), 32'h0A0A0E0E, 16'd6400 + 16'(i),
                                                   destination_port), taken);
      status_override[edge_flows[i]] = destination_port == 16'd443 ? STATUS_CACHED : STATUS_REJECT_RARE;
    end

    // the last packet lands on the pending entry of the first flow, which stays held
    edge_flows[15] = colliding_with_ports(edge_flows[0], 1, 16'd6415, 16'd443);

    edge_cases = 0;
    edge_offsets = "";
    for (int offset = 6; offset <= 18; offset++) begin
      run_rare_window_case(offset, edge_cases, edge_offsets);
    end
    $display("rare window edge: %0d cases read before the last update's write and decided after its entry, at offsets%s",
             edge_cases, edge_offsets);
    if (edge_cases == 0) begin
      fail("rare window edge: no case read the word before the last update's write and decided after its entry");
    end

    filter_defaults();
  endtask

  // Rare-port words two or more windows old, which an update sets to a current count of 1 and a previous count of 0
  // (interface specification, section Allocation filters). Window length 4, threshold 2. Port Q's word counts two
  // misses in window 0 and none in window 1; port P's word keeps window 0 from the initialization walk. In window 2,
  // flows F1 and F2 miss to P and G misses to Q. G's result, taken in window 2 when every update is written, is
  // judged on Q's previous count, 0, and is rejected. F1's and F2's results, taken in window 3, are judged on P's
  // count of window 2, which is 2, and both are inserted; a lookup of each then hits.
  int stale_writes;
  int stale_updates;
  bit watch_stale = 1'b0;

  // updates written and, of those, updates that found a word of window E-2 or older
  always @(posedge clk) begin
    if (watch_stale && dut.u_filters.update_write) begin
      stale_writes++;
      if (dut.u_filters.rare_old_window != dut.u_filters.update_window
          && dut.u_filters.rare_old_window != dut.u_filters.update_window - 8'd1) begin
        stale_updates++;
      end
    end
  end

  task automatic wait_stale_writes(input int count, input string name);
    for (int t = 0; t < 100 && stale_writes < count; t++) begin
      @(negedge clk);
    end
    if (stale_writes != count) begin
      fail($sformatf("%s: %0d updates written, expected %0d", name, stale_writes, count));
    end
  endtask

  task automatic test_rare_stale_word();
    localparam int FLOWS = 12;
    localparam int F1 = 8;
    localparam int F2 = 9;
    localparam int G = 10;
    logic [103:0] flows [FLOWS];
    logic [23:0]  handles [FLOWS];
    logic [15:0]  destination_port;
    bit           taken [logic [7:0]];
    int           drops_start;
    string        name;
    name = "rare stale word";

    reset_slice(1);
    filter_enable = 4'b0100;
    rare_window = 16'd4;
    rare_threshold = 12'd2;
    core_delay_min = 4;
    core_delay_max = 4;
    cores_auto = 1'b0;

    // Q = 2049 (word 8'h09) for flows 0, 1 and G, P = 8080 (word 8'h8F) for F1 and F2, and one word each for the
    // others (8'h12 to 8'h17, 8'h1B); each flow takes its own pending index
    for (int i = 0; i < FLOWS; i++) begin
      if (i == 0 || i == 1 || i == G) begin
        destination_port = 16'd2049;
      end else if (i == F1 || i == F2) begin
        destination_port = 16'd8080;
      end else begin
        destination_port = 16'h1000 + 16'(i);
      end
      flows[i] = own_pending_index(make_tuple(32'h0F3A0000 + 32'(i), 32'h0A0A0F0F, 16'd6500 + 16'(i),
                                              destination_port), taken);
      status_override[flows[i]] = (i == F1 || i == F2) ? STATUS_CACHED : STATUS_REJECT_RARE;
    end

    // windows 0 and 1, then F1, F2 and G in window 2, each update written before the next miss
    stale_writes = 0;
    stale_updates = 0;
    watch_stale = 1'b1;
    drops_start = ev_drop_count;
    for (int i = 0; i <= G; i++) begin
      handles[i] = send_lookup(flows[i]);
      wait_job(handles[i]);
      wait_stale_writes(i + 1, name);
    end
    if (dut.u_filters.window_number != 8'd2) begin
      fail($sformatf("%s: window %0d after %0d updates, expected 2", name, dut.u_filters.window_number, G + 1));
    end
    if (stale_updates != 2) begin
      fail($sformatf("%s: %0d updates found a word two or more windows old, expected 2 (F1 and G)", name,
                     stale_updates));
    end

    // G's result in window 2
    release_job(handles[G]);
    for (int t = 0; t < 100 && !released_status.exists(handles[G]); t++) begin
      @(negedge clk);
    end
    if (!released_status.exists(handles[G]) || released_status[handles[G]] != STATUS_REJECT_RARE) begin
      fail($sformatf("%s: G released %h, expected %h", name,
                     released_status.exists(handles[G]) ? released_status[handles[G]] : 8'hXX,
                     STATUS_REJECT_RARE));
    end

    // the last update of window 2, then every other result in window 3
    handles[FLOWS - 1] = send_lookup(flows[FLOWS - 1]);
    wait_job(handles[FLOWS - 1]);
    wait_stale_writes(FLOWS, name);
    if (dut.u_filters.window_number != 8'd3) begin
      fail($sformatf("%s: window %0d after %0d updates, expected 3", name, dut.u_filters.window_number, FLOWS));
    end
    release_jobs();
    cores_auto = 1'b1;
    wait_quiet(600, name);
    watch_stale = 1'b0;
    if (ev_drop_count != drops_start) begin
      fail($sformatf("%s: %0d updates dropped", name, ev_drop_count - drops_start));
    end

    // verdicts, F1's and F2's status, inserts and hits
    for (int i = 0; i < FLOWS; i++) begin
      expect_code(handles[i], CODE_MISS, name);
    end
    expect_cached(handles[F1], flows[F1], $sformatf("%s, F1", name));
    expect_cached(handles[F2], flows[F2], $sformatf("%s, F2", name));

    filter_defaults();
  endtask

  task automatic test_bist();
    logic [103:0] flow;
    // traffic with parked packets, then BIST entry
    cores_auto = 1'b0;
    flow = make_tuple(32'h44000001, 32'h50000000, 16'd9200, 16'd9201);
    for (int i = 0; i < 5; i++) begin
      void'(send_lookup(flow));
    end
    cycles(30);
    models_on = 1'b0;
    bist_active = 1'b1;
    bist_en = 1'b1;
    ports_open = 1'b0;
    accept = 1'b0;
    slot7_valid = 1'b0;
    hdr_ready_now = 1'b0;
    drop_traffic();
    cores_auto = 1'b1;
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_access(1'b1, 8'(a), PATTERN_A, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_access(1'b0, 8'(a), PATTERN_A, 1'b1);
    end
    cycles(4);
    if (bist_fail != 5'b00000) begin
      fail($sformatf("bist: fail bits %b on a clean pass", bist_fail));
    end
    // a read checked against the wrong pattern must fail every SRAM
    bist_ce = 1'b1;
    bist_we = 1'b0;
    bist_addr = 8'd7;
    bist_check = 1'b1;
    bist_expect = PATTERN_B;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b0;
    cycles(4);
    if (bist_fail != 5'b11111) begin
      fail($sformatf("bist: fail bits %b after a wrong expected word", bist_fail));
    end
    bist_addr = 8'd100;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_ce = 1'b1;
    bist_check = 1'b1;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b0;
    cycles(4);
    if (bist_fail != 5'b01111) begin
      fail($sformatf("bist: fail bits %b above the scan detector's 64 words", bist_fail));
    end
    bist_en = 1'b0;
    bist_active = 1'b0;
    models_on = 1'b1;
    walk();
    if (free_nodes != 9'd256 || mis_valid || rel_valid || ins_valid != 4'b0000) begin
      fail("bist: traffic state not cleared");
    end
  endtask

  task automatic test_reset_mid_traffic();
    for (int i = 0; i < 30; i++) begin
      void'(send_lookup(make_tuple(32'h55000000 + 32'(i % 7), 32'h60000000, 16'd9300, 16'd9301)));
    end
    cycles(25);
    reset_slice(1);
    if (res_ready || mis_valid || rel_valid || free_nodes != 9'd256) begin
      fail("reset: state not cleared");
    end
    // a lookup in the first cycle that the ports are open
    void'(send_lookup(make_tuple(32'h55000100, 32'h60000000, 16'd9300, 16'd9301)));
    wait_quiet(400, "after reset");
  endtask

  // every fourth lookup a new flow, or one new flow and one parked packet in every eight
  task automatic test_workload(input int length, input logic with_parking);
    int start;
    int lookups_start;
    int misses_start;
    int inserts_start;
    int results_start;
    int span;
    string label;
    logic [103:0] flow;
    core_delay_min = 10;
    core_delay_max = 60;
    start = edge_count;
    lookups_start = lookups;
    misses_start = misses + parked + untracked;
    inserts_start = inserts;
    results_start = results_sent;
    longest_result_gap = 0;
    shortest_result_gap = 1000;
    last_result_edge = -1;
    for (int i = 0; i < length; i++) begin
      if (i % 4 != 0) begin
        flow = flow_a;
      end else if (!with_parking || i % 8 == 0) begin
        flow = make_tuple(32'h70000000 + 32'(i) + (with_parking ? 32'h01000000 : 32'h0), 32'h80000000 ^ 32'(i * 7919),
                          16'(i), 16'd443);
      end else begin
        flow = make_tuple(32'h70000000 + 32'(i - 4) + 32'h01000000, 32'h80000000 ^ 32'((i - 4) * 7919), 16'(i - 4),
                          16'd443);
      end
      void'(send_lookup(flow));
    end
    while (request_queue.size() > 0) begin
      @(negedge clk);
    end
    span = edge_count - start;
    wait_quiet(3000, "workload");
    label = with_parking ? "workload with parking" : "workload";
    $display("%s: %0d lookups in %0d cycles, %0d lookups, %0d misses and parked, %0d inserts per 1000 cycles",
             label, lookups - lookups_start, span,
             (lookups - lookups_start) * 1000 / span,
             (misses + parked + untracked - misses_start) * 1000 / span,
             (inserts - inserts_start) * 1000 / span);
    $display("%s: %0d results, gaps between results from %0d to %0d cycles", label, results_sent - results_start,
             shortest_result_gap, longest_result_gap);
  endtask

  localparam int REPEAT_CASES = 10;
  int only_case;
  int repeat_gaps [7] = '{1, 2, 3, 4, 6, 8, 12};

  task automatic run_repeat_case(input int k);
    if (k < 7) begin
      $display("cycle %0d: repeated result at a gap of %0d cycles", edge_count, repeat_gaps[k]);
      test_repeat(repeat_gaps[k], 1'b0);
    end else if (k == 7) begin
      $display("cycle %0d: repeated result of a rejected flow", edge_count);
      test_repeat(12, 1'b1);
    end else if (k == 8) begin
      $display("cycle %0d: repeated result at the leave", edge_count);
      test_repeat_at_leave();
    end else begin
      $display("cycle %0d: repeated result after the free", edge_count);
      test_repeat_after_free();
    end
  endtask

  task automatic finish_run();
    if (free_nodes != 9'd256) begin
      fail($sformatf("end: %0d free nodes", free_nodes));
    end
    if (ev_duplicate_count != duplicates_expected) begin
      fail($sformatf("end: %0d duplicates counted, expected %0d", ev_duplicate_count, duplicates_expected));
    end
    if (ev_result_count != results_sent) begin
      fail($sformatf("end: %0d result events for %0d results", ev_result_count, results_sent));
    end
    $display("lookups %0d, hits %0d, misses %0d, parked %0d, untracked %0d, results %0d, inserts %0d, releases %0d, filter drops %0d",
             lookups, hits, misses, parked, untracked, results_sent, inserts, releases, ev_drop_count);
    if (errors == 0) begin
      $display("miss handler unit test PASSED");
    end else begin
      $display("miss handler unit test FAILED with %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    reset_n = 1'b0;
    port_rst_n = 1'b0;
    ports_open = 1'b0;
    walk_active = 1'b0;
    walk_index = '0;
    bist_active = 1'b0;
    accept = 1'b0;
    slot7_valid = 1'b0;
    slot7_lookup = 1'b0;
    slot7_hit = 1'b0;
    slot7_index = '0;
    accept_tuple = '0;
    accept_handle = '0;
    filter_enable = 4'b0011;
    rare_window = 16'd512;
    rare_threshold = 12'd2;
    scan_threshold = 8'd16;
    deny_list = '0;
    deny_list[0 +: 18] = {1'b1, 1'b0, 16'd1433};
    deny_list[18 +: 18] = {1'b1, 1'b1, 16'd6000};
    deny_list[36 +: 18] = {1'b1, 1'b1, 16'd1434};
    deny_list[54 +: 18] = {1'b1, 1'b1, 16'd3306};
    raw_valid = 1'b0;
    raw_bank = '0;
    raw_op = '0;
    raw_set = '0;
    raw_way = '0;
    raw_data = '0;
    ins_ready = 4'b1111;
    bist_en = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_pattern = '0;
    bist_check = 1'b0;
    bist_expect = '0;
    bist_clear = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    mis_ready = 1'b1;
    res_valid = 1'b0;
    res_data = '0;
    rel_ready = 1'b1;

    reset_slice(4);
    if (free_nodes != 9'd256 || !reserve_ok) begin
      fail("walk: free list not filled");
    end

    // +repeat_case=K runs repeated-result case K alone
    if ($value$plusargs("repeat_case=%d", only_case)) begin
      run_repeat_case(only_case);
      finish_run();
    end

    $display("cycle %0d: basic", edge_count);
    test_basic();
    $display("cycle %0d: new flow around hit", edge_count);
    test_new_flow_around_hit();
    $display("cycle %0d: configuration slots", edge_count);
    test_config_slots();
    $display("cycle %0d: collision", edge_count);
    test_collision();
    $display("cycle %0d: wrong handle", edge_count);
    test_wrong_handle();
    $display("cycle %0d: dns release", edge_count);
    test_dns_release();
    $display("cycle %0d: deny", edge_count);
    test_deny();
    $display("cycle %0d: name resolution ports", edge_count);
    test_name_resolution_ports();
    $display("cycle %0d: decision cycle, inserted flow", edge_count);
    test_decision_cycle(1'b0);
    $display("cycle %0d: decision cycle, rejected flow", edge_count);
    test_decision_cycle(1'b1);
    $display("cycle %0d: closing window", edge_count);
    test_closing_window();
    for (int k = 0; k < REPEAT_CASES; k++) begin
      run_repeat_case(k);
    end
    $display("cycle %0d: long queue", edge_count);
    test_long_queue();
    $display("cycle %0d: backpressure", edge_count);
    test_backpressure();
    $display("cycle %0d: raw write", edge_count);
    test_raw_write();
    $display("cycle %0d: scan filter", edge_count);
    test_scan_filter();
    $display("cycle %0d: bist", edge_count);
    test_bist();
    $display("cycle %0d: rare filter", edge_count);
    test_rare_filter();
    $display("cycle %0d: rare window edge", edge_count);
    test_rare_window_edge();
    $display("cycle %0d: rare stale word", edge_count);
    test_rare_stale_word();
    $display("cycle %0d: filter outcomes of untracked results", edge_count);
    test_untracked_outcomes();
    $display("cycle %0d: reset mid traffic", edge_count);
    test_reset_mid_traffic();

    $display("cycle %0d: workload", edge_count);
    test_workload(4000, 1'b0);
    mis_ready_percent = 80;
    rel_ready_percent = 80;
    ins_ready_percent = 90;
    $display("cycle %0d: workload with parking", edge_count);
    test_workload(2000, 1'b1);
    mis_ready_percent = 100;
    rel_ready_percent = 100;
    ins_ready_percent = 100;

    finish_run();
  end

  initial begin
    #2000000;
    $display("miss handler unit test FAILED: time limit");
    $finish;
  end

endmodule
