module frc_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic [159:0] hdr_data = '0;
  logic         hdr_ready;
  logic         vrd_valid;
  logic [95:0]  vrd_data;
  logic         rel_valid;
  logic [95:0]  rel_data;
  logic         rel_ready = 1'b1;
  logic         mis_valid;
  logic [127:0] mis_data;
  logic         mis_ready = 1'b1;
  logic         res_valid = 1'b0;
  logic [191:0] res_data = '0;
  logic         res_ready;
  logic [49:0]  test_scan_out;
  logic         test_bist_done;
  logic         test_bist_fail;

  frc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .vrd_valid     (vrd_valid),
    .vrd_data      (vrd_data),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .mis_valid     (mis_valid),
    .mis_data      (mis_data),
    .mis_ready     (mis_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (50'd0),
    .test_scan_out (test_scan_out),
    .test_bist_en  (1'b0),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  localparam logic [7:0] CODE_HIT = 8'h01;
  localparam logic [7:0] CODE_MISS = 8'h02;
  localparam logic [7:0] CODE_PARKED = 8'h03;
  localparam logic [7:0] CODE_UNTRACKED = 8'h04;
  localparam logic [7:0] STATUS_CACHED = 8'h01;

  typedef enum int {IDLE, POOL, TRAFFIC, DRAIN} phase_t;

  typedef struct {
    logic [23:0]  handle;
    logic [103:0] tuple;
    bit           expect_hit;
    longint       accepted;
    int           history;
  } sent_t;

  typedef struct {
    logic [191:0] data;
    longint       sent;
    longint       due;
  } job_t;

  typedef struct {
    longint     accepted;
    int         bank;
    logic [7:0] code;
  } slot_t;

  // settings
  int unsigned seed = 1;
  longint window = 10000;
  longint warmup = 600;
  int pool_size = 256;
  string miss_mode = "random";
  int delay_min = 30;
  int delay_max = 60;
  int result_spacing = 4;
  int lose_result = 0;
  bit trace = 0;

  phase_t phase = IDLE;
  longint cycle = 0;
  longint traffic_start = 0;
  longint window_start = 0;
  longint cycle_limit = 0;
  longint last_accept = 0;

  // flows
  logic [103:0] pool[$];
  bit pool_cached[$];
  int pool_of[logic [103:0]];
  bit set_taken[1024];
  logic [103:0] pool_pending[$];
  longint slot_count = 0;
  logic [23:0] next_handle = 24'h000100;

  // traffic state
  bit presented = 0;
  logic [23:0] presented_handle;
  logic [103:0] presented_tuple;
  sent_t in_flight[$];
  job_t jobs[$];
  bit miss_handles[logic [23:0]];
  longint last_result = -100;
  longint result_miss_cycle = 0;
  longint lag_sum = 0;
  longint lag_max = 0;
  longint owed_releases = 0;
  int miss_messages = 0;

  // window figures
  longint lookups = 0;
  longint refused = 0;
  longint misses = 0;
  longint inserts = 0;
  longint offered = 0;
  longint codes[logic [7:0]];
  slot_t history[$];
  longint refusals[$];
  longint results_taken[$];

  function automatic void fail(string message);
    $display("RATE FAIL seed %0d cycle %0d: %s", seed, cycle, message);
    $fatal(1, "rate bench failed");
  endfunction

  function automatic logic [31:0] tuple_crc(logic [103:0] tuple);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[31] ^ tuple[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [55:0] flow_result(logic [103:0] tuple);
    return tuple[103:48] ^ tuple[55:0];
  endfunction

  function automatic logic [7:0] flow_class(logic [103:0] tuple);
    return tuple[7:0] ^ tuple[63:56];
  endfunction

  // Ports start at 10000, so that neither the name-resolution filter nor the deny list at its reset value
  // rejects a flow.
  function automatic logic [103:0] random_tuple();
    logic [15:0] src_port;
    logic [15:0] dst_port;
    src_port = 16'(10000 + $urandom % 50000);
    dst_port = 16'(10000 + $urandom % 50000);
    return {32'($urandom), 32'($urandom), src_port, dst_port, ($urandom % 2) != 0 ? 8'd6 : 8'd17};
  endfunction

  // new flows stay out of the pool's sets, so an insert never evicts a pool flow
  function automatic logic [103:0] new_flow();
    logic [103:0] tuple;
    do begin
      tuple = random_tuple();
    end while (set_taken[tuple_crc(tuple) % 1024]);
    return tuple;
  endfunction

  function automatic bit slot_is_new();
    bit fresh;
    if (miss_mode == "spaced") begin
      fresh = slot_count % 4 == 0;
    end else begin
      fresh = $urandom % 4 == 0;
    end
    slot_count++;
    return fresh;
  endfunction

  function automatic bit in_window(longint at);
    return phase != IDLE && phase != POOL && at > window_start && at <= window_start + window;
  endfunction

  function automatic bit quiet();
    return !presented && pool_pending.size() == 0 && in_flight.size() == 0 && jobs.size() == 0 && !res_valid &&
           owed_releases == 0;
  endfunction

  // clock
  initial begin
    forever #0.4715 clk = ~clk;
  end

  // ports, all sampled and driven at the rising edge
  always @(posedge clk) begin
    sent_t sent;
    job_t job;
    logic [103:0] tuple;
    logic [7:0] code;
    int position;

    cycle++;
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog, run still in phase %s", phase.name()));
    end

    // header port
    if (hdr_valid && hdr_ready) begin
      sent.handle = presented_handle;
      sent.tuple = presented_tuple;
      sent.expect_hit = pool_of.exists(presented_tuple) && pool_cached[pool_of[presented_tuple]];
      sent.accepted = cycle;
      sent.history = -1;
      if (in_window(cycle)) begin
        lookups++;
        sent.history = history.size();
        history.push_back('{accepted: cycle, bank: int'(tuple_crc(presented_tuple) % 4), code: 8'h00});
      end
      in_flight.push_back(sent);
      presented = 0;
      last_accept = cycle;
    end
    if (hdr_valid && in_window(cycle)) begin
      offered++;
      if (!hdr_ready) begin
        refused++;
        refusals.push_back(cycle);
      end
    end
    if (phase == TRAFFIC && cycle - last_accept > 5000) begin
      fail("no descriptor taken for 5000 cycles");
    end
    if (!presented) begin
      if (phase == POOL && pool_pending.size() != 0) begin
        tuple = pool_pending.pop_front();
        presented = 1;
      end else if (phase == TRAFFIC) begin
        if (slot_is_new()) begin
          tuple = new_flow();
        end else begin
          tuple = pool[$urandom % pool.size()];
        end
        presented = 1;
      end
      if (presented) begin
        next_handle++;
        presented_handle = next_handle;
        presented_tuple = tuple;
        hdr_data <= {tuple, 16'd64, 16'h0800, next_handle};
      end
    end
    hdr_valid <= presented;

    // verdicts
    if (vrd_valid) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("verdict for handle %h without a descriptor", vrd_data[95:72]));
      end
      sent = in_flight.pop_front();
      code = vrd_data[7:0];
      if (vrd_data[95:72] != sent.handle) begin
        fail($sformatf("verdict for handle %h, expected %h", vrd_data[95:72], sent.handle));
      end
      if (sent.expect_hit && (code != CODE_HIT || vrd_data[71:16] != flow_result(sent.tuple))) begin
        fail($sformatf("pool flow of handle %h got code %h result %h, expected a hit", sent.handle, code,
                       vrd_data[71:16]));
      end
      if (code == CODE_HIT && pool_of.exists(sent.tuple)) begin
        pool_cached[pool_of[sent.tuple]] = 1;
      end
      if (in_window(sent.accepted)) begin
        codes[code] = codes.exists(code) ? codes[code] + 1 : 1;
      end
      if (code == CODE_MISS || code == CODE_PARKED || code == CODE_UNTRACKED) begin
        owed_releases++;
        if (in_window(sent.accepted)) begin
          misses++;
        end
      end else if (code != CODE_HIT) begin
        fail($sformatf("handle %h got code %h", sent.handle, code));
      end
      if (sent.history >= 0) begin
        history[sent.history].code = code;
      end
    end

    // cores
    if (mis_valid && mis_ready) begin
      if (phase == TRAFFIC || phase == DRAIN) begin
        miss_messages++;
      end
      miss_handles[mis_data[23:0]] = 1;
      if (lose_result == 0 || miss_messages != lose_result) begin
        tuple = mis_data[127:24];
        job.data = {tuple, flow_result(tuple), flow_class(tuple), mis_data[23:0]};
        job.sent = cycle;
        job.due = cycle + delay_min + $urandom % (delay_max - delay_min + 1);
        position = jobs.size();
        while (position > 0 && jobs[position - 1].due > job.due) begin
          position--;
        end
        jobs.insert(position, job);
      end
    end
    if (res_valid && res_ready) begin
      res_valid <= 1'b0;
      last_result = cycle;
      if (in_window(cycle)) begin
        results_taken.push_back(cycle);
        lag_sum += cycle - result_miss_cycle;
        lag_max = cycle - result_miss_cycle > lag_max ? cycle - result_miss_cycle : lag_max;
      end
    end else if (!res_valid && jobs.size() != 0 && jobs[0].due <= cycle &&
                 cycle - last_result >= result_spacing - 1) begin
      job = jobs.pop_front();
      result_miss_cycle = job.sent;
      res_data <= job.data;
      res_valid <= 1'b1;
    end

    // egress
    if (rel_valid && rel_ready) begin
      owed_releases--;
      if (rel_data[7:0] == STATUS_CACHED && miss_handles.exists(rel_data[95:72])) begin
        if (in_window(cycle)) begin
          inserts++;
        end
      end
      miss_handles.delete(rel_data[95:72]);
    end
  end

  // pool of flows, each alone in its bank and set
  task automatic build_pool();
    logic [103:0] tuple;
    int key;
    while (pool.size() < pool_size) begin
      tuple = random_tuple();
      key = int'(tuple_crc(tuple) % 1024);
      if (!set_taken[key]) begin
        set_taken[key] = 1;
        pool_of[tuple] = pool.size();
        pool.push_back(tuple);
        pool_cached.push_back(0);
      end
    end
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%s: %0d verdicts, %0d results and %0d releases still owed after %0d cycles", what,
                     in_flight.size(), jobs.size() + int'(res_valid), owed_releases, limit));
    end
  endtask

  // Each pass looks up every pool flow not yet seen to hit. A flow whose first miss met another flow's
  // pending entry is untracked and not inserted, so it is caught by a later pass.
  task automatic cache_pool();
    int pass;
    int missing;
    phase = POOL;
    for (pass = 0; pass < 8; pass++) begin
      foreach (pool[i]) begin
        if (!pool_cached[i]) begin
          pool_pending.push_back(pool[i]);
        end
      end
      if (pool_pending.size() == 0) begin
        break;
      end
      wait_quiet(20000, "pool");
      repeat (40) @(negedge clk);
    end
    missing = 0;
    foreach (pool_cached[i]) begin
      missing += int'(!pool_cached[i]);
    end
    if (missing != 0) begin
      fail($sformatf("%0d pool flows not cached after %0d passes", missing, pass));
    end
  endtask

  // refused runs with the slots and results before them
  task automatic print_trace();
    int first;
    int last;
    int count;
    string slots;
    string taken;
    first = 0;
    while (first < refusals.size()) begin
      last = first;
      while (last + 1 < refusals.size() && refusals[last + 1] == refusals[last] + 1) begin
        last++;
      end
      slots = "";
      count = 0;
      foreach (history[i]) begin
        if (history[i].accepted < refusals[first] && history[i].accepted >= refusals[first] - 16) begin
          case (history[i].code)
            CODE_HIT: slots = {slots, $sformatf(" h%0d", history[i].bank)};
            CODE_MISS: slots = {slots, $sformatf(" M%0d", history[i].bank)};
            CODE_PARKED: slots = {slots, $sformatf(" P%0d", history[i].bank)};
            CODE_UNTRACKED: slots = {slots, $sformatf(" U%0d", history[i].bank)};
            default: slots = {slots, " ?"};
          endcase
          if (history[i].code != CODE_HIT && history[i].accepted >= refusals[first] - 12) begin
            count++;
          end
        end
      end
      taken = "";
      foreach (results_taken[i]) begin
        if (results_taken[i] < refusals[first] && results_taken[i] >= refusals[first] - 16) begin
          taken = {taken, $sformatf(" %0d", results_taken[i] - refusals[first])};
        end
      end
      $display("refused %0d..%0d (%0d): misses in 12 cycles before %0d; slots%s; results at%s", refusals[first],
               refusals[last], last - first + 1, count, slots, taken);
      first = last + 1;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("pool=%d", pool_size));
    void'($value$plusargs("miss_mode=%s", miss_mode));
    void'($value$plusargs("delay_min=%d", delay_min));
    void'($value$plusargs("delay_max=%d", delay_max));
    void'($value$plusargs("result_spacing=%d", result_spacing));
    void'($value$plusargs("lose_result=%d", lose_result));
    trace = $test$plusargs("trace");
    if (miss_mode != "random" && miss_mode != "spaced") begin
      fail($sformatf("unknown miss_mode %s", miss_mode));
    end
    if (delay_min < 1 || delay_max < delay_min || window < 1 || pool_size < 1 || pool_size > 512) begin
      fail("bad delay, window or pool setting");
    end
    void'($urandom(seed));
    cycle_limit = 40000 + 2 * (warmup + window);

    build_pool();

    // reset and initialization walk
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!hdr_ready && cycle < 2000) begin
      @(negedge clk);
    end
    if (!hdr_ready) begin
      fail("hdr_ready never rose after reset");
    end

    cache_pool();

    traffic_start = cycle;
    window_start = traffic_start + warmup;
    last_accept = cycle;
    phase = TRAFFIC;
    while (cycle < window_start + window) begin
      @(negedge clk);
    end
    phase = DRAIN;
    wait_quiet(20 * delay_max + 5000, "drain");

    if (offered != window) begin
      fail($sformatf("a descriptor was offered in %0d of %0d window cycles", offered, window));
    end
    if (lookups + refused != window) begin
      fail($sformatf("%0d lookups and %0d refusals in %0d cycles", lookups, refused, window));
    end
    if (trace) begin
      print_trace();
    end
    $display("seed %0d cycles %0d lookups %0d per_kcycle %0.1f refused %0d misses %0d inserts %0d", seed, window,
             lookups, 1000.0 * real'(lookups) / real'(window), refused, misses, inserts);
    $display("verdicts hit %0d miss %0d parked %0d untracked %0d, results taken %0d %0d cycles after their miss on average and %0d at most",
             codes[CODE_HIT], codes[CODE_MISS], codes[CODE_PARKED], codes[CODE_UNTRACKED], results_taken.size(),
             lag_sum / (results_taken.size() > 0 ? results_taken.size() : 1), lag_max);
    $finish;
  end

endmodule
