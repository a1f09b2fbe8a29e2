module frc_bank_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         clear,

  input  logic         insert_valid,
  input  logic [7:0]   insert_set,
  input  logic [2:0]   insert_way,
  input  logic         insert_write_tag,
  input  logic         insert_write_result,
  input  logic         insert_searchable,
  input  logic [127:0] insert_tag_word,
  input  logic [63:0]  insert_result_word,

  input  logic         repair_valid,
  input  logic [7:0]   repair_set,
  input  logic [2:0]   repair_way,
  input  logic [127:0] repair_tag_word,
  input  logic [63:0]  repair_result_word,

  input  logic         drain,
  output logic         head_valid,
  output logic [7:0]   head_set,
  output logic [2:0]   head_way,
  output logic         head_write_tag,
  output logic         head_write_result,
  output logic [127:0] head_tag_word,
  output logic [63:0]  head_result_word,

  input  logic [7:0]   search_set,
  input  logic [103:0] search_tuple,
  output logic         search_hit,
  output logic [2:0]   search_way,
  output logic [55:0]  search_result,
  output logic [7:0]   search_class,
  output logic         search_same_set,

  output logic         ins_ready,
  output logic         ins_ready_previous,
  output logic         ins_wait
);

  localparam int DEPTH = 4;
  localparam int HISTORY = 3;

  // queued writes, oldest in entry 0
  logic [2:0]   count;
  logic [7:0]   entry_set          [DEPTH];
  logic [2:0]   entry_way          [DEPTH];
  logic         entry_write_tag    [DEPTH];
  logic         entry_write_result [DEPTH];
  logic         entry_searchable   [DEPTH];
  logic [127:0] entry_tag_word     [DEPTH];
  logic [63:0]  entry_result_word  [DEPTH];

  assign head_valid = count != 3'd0;
  assign head_set = entry_set[0];
  assign head_way = entry_way[0];
  assign head_write_tag = entry_write_tag[0];
  assign head_write_result = entry_write_result[0];
  assign head_tag_word = entry_tag_word[0];
  assign head_result_word = entry_result_word[0];

  // ECC write admission
  logic repair_conflict;
  logic repair_room;
  logic repair_accept;

  always_comb begin
    repair_conflict = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (3'(k) < count && entry_set[k] == repair_set) begin
        repair_conflict = 1'b1;
      end
    end
  end

  // an ECC write never takes a slot that ins_ready has already promised
  assign repair_room = 4'(count) - 4'(drain) + 4'(insert_valid) + 4'(ins_ready_previous) + 4'(ins_ready) + 4'd1
    <= 4'(DEPTH);
  assign repair_accept = repair_valid && !repair_conflict && repair_room && !clear;

  // next contents
  logic [2:0] base;
  logic [2:0] count_next;
  logic       load [DEPTH];
  logic [7:0]   next_set          [DEPTH];
  logic [2:0]   next_way          [DEPTH];
  logic         next_write_tag    [DEPTH];
  logic         next_write_result [DEPTH];
  logic         next_searchable   [DEPTH];
  logic [127:0] next_tag_word     [DEPTH];
  logic [63:0]  next_result_word  [DEPTH];

  assign base = count - 3'(drain);
  assign count_next = base + 3'(repair_accept) + 3'(insert_valid);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k] = drain;
      next_set[k] = entry_set[k < DEPTH - 1 ? k + 1 : k];
      next_way[k] = entry_way[k < DEPTH - 1 ? k + 1 : k];
      next_write_tag[k] = entry_write_tag[k < DEPTH - 1 ? k + 1 : k];
      next_write_result[k] = entry_write_result[k < DEPTH - 1 ? k + 1 : k];
      next_searchable[k] = entry_searchable[k < DEPTH - 1 ? k + 1 : k];
      next_tag_word[k] = entry_tag_word[k < DEPTH - 1 ? k + 1 : k];
      next_result_word[k] = entry_result_word[k < DEPTH - 1 ? k + 1 : k];
      if (repair_accept && base == 3'(k)) begin
        load[k] = 1'b1;
        next_set[k] = repair_set;
        next_way[k] = repair_way;
        next_write_tag[k] = 1'b1;
        next_write_result[k] = 1'b1;
        next_searchable[k] = 1'b0;
        next_tag_word[k] = repair_tag_word;
        next_result_word[k] = repair_result_word;
      end else if (insert_valid && base + 3'(repair_accept) == 3'(k)) begin
        load[k] = 1'b1;
        next_set[k] = insert_set;
        next_way[k] = insert_way;
        next_write_tag[k] = insert_write_tag;
        next_write_result[k] = insert_write_result;
        next_searchable[k] = insert_searchable;
        next_tag_word[k] = insert_tag_word;
        next_result_word[k] = insert_result_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

`ifndef SYNTHESIS
  // checks start at the first registered reset, since the inputs are
  // arbitrary before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && !clear) begin
      assert (4'(count) - 4'(drain) + 4'(repair_accept) + 4'(insert_valid) <= 4'(DEPTH));
    end
  end
`endif

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   set_q;
    logic [2:0]   way_q;
    logic         write_tag_q;
    logic         write_result_q;
    logic         searchable_q;
    logic [127:0] tag_word_q;
    logic [63:0]  result_word_q;

    frc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[k]),
      .test_enable(test_scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= next_set[k];
      way_q <= next_way[k];
      write_tag_q <= next_write_tag[k];
      write_result_q <= next_write_result[k];
      searchable_q <= next_searchable[k];
      tag_word_q <= next_tag_word[k];
      result_word_q <= next_result_word[k];
    end

    assign entry_set[k] = set_q;
    assign entry_way[k] = way_q;
    assign entry_write_tag[k] = write_tag_q;
    assign entry_write_result[k] = write_result_q;
    assign entry_searchable[k] = searchable_q;
    assign entry_tag_word[k] = tag_word_q;
    assign entry_result_word[k] = result_word_q;
  end

  // drained writes stay searchable for three cycles
  logic         history_valid      [HISTORY];
  logic [7:0]   history_set        [HISTORY];
  logic [2:0]   history_way        [HISTORY];
  logic         history_searchable [HISTORY];
  logic [103:0] history_tuple      [HISTORY];
  logic [7:0]   history_class      [HISTORY];
  logic [55:0]  history_result     [HISTORY];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int h = 0; h < HISTORY; h++) begin
        history_valid[h] <= 1'b0;
      end
    end else begin
      history_valid[0] <= drain;
      for (int h = 1; h < HISTORY; h++) begin
        history_valid[h] <= history_valid[h-1];
      end
    end
  end

  for (genvar h = 0; h < HISTORY; h++) begin : g_history
    logic history_clk;
    logic shift;

    if (h == 0) begin : g_first
      assign shift = drain;
    end else begin : g_later
      assign shift = history_valid[h-1];
    end

    frc_clock_gate u_gate (
      .clk        (clk),
      .enable     (shift),
      .test_enable(test_scan_en),
      .gated_clk  (history_clk)
    );

    logic [7:0]   set_q;
    logic [2:0]   way_q;
    logic         searchable_q;
    logic [103:0] tuple_q;
    logic [7:0]   class_q;
    logic [55:0]  result_q;

    if (h == 0) begin : g_from_head
      always_ff @(posedge history_clk) begin
        set_q <= entry_set[0];
        way_q <= entry_way[0];
        searchable_q <= entry_searchable[0];
        tuple_q <= entry_tag_word[0][127:24];
        class_q <= entry_tag_word[0][22:15];
        result_q <= entry_result_word[0][63:8];
      end
    end else begin : g_from_history
      always_ff @(posedge history_clk) begin
        set_q <= history_set[h-1];
        way_q <= history_way[h-1];
        searchable_q <= history_searchable[h-1];
        tuple_q <= history_tuple[h-1];
        class_q <= history_class[h-1];
        result_q <= history_result[h-1];
      end
    end

    assign history_set[h] = set_q;
    assign history_way[h] = way_q;
    assign history_searchable[h] = searchable_q;
    assign history_tuple[h] = tuple_q;
    assign history_class[h] = class_q;
    assign history_result[h] = result_q;
  end

  // search, youngest candidate first
  localparam int CANDIDATES = DEPTH + HISTORY;

  logic         candidate_valid      [CANDIDATES];
  logic [7:0]   candidate_set        [CANDIDATES];
  logic [2:0]   candidate_way        [CANDIDATES];
  logic         candidate_searchable [CANDIDATES];
  logic [103:0] candidate_tuple      [CANDIDATES];
  logic [7:0]   candidate_class      [CANDIDATES];
  logic [55:0]  candidate_result     [CANDIDATES];
  logic [CANDIDATES-1:0] set_equal;
  logic [CANDIDATES-1:0] tuple_match;
  logic [CANDIDATES-1:0] youngest_match;

  // candidates 0 to 3 are queue entries 3 to 0, then the history from newest to oldest
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      candidate_valid[k] = 3'(DEPTH - 1 - k) < count;
      candidate_set[k] = entry_set[DEPTH-1-k];
      candidate_way[k] = entry_way[DEPTH-1-k];
      candidate_searchable[k] = entry_searchable[DEPTH-1-k];
      candidate_tuple[k] = entry_tag_word[DEPTH-1-k][127:24];
      candidate_class[k] = entry_tag_word[DEPTH-1-k][22:15];
      candidate_result[k] = entry_result_word[DEPTH-1-k][63:8];
    end
    for (int h = 0; h < HISTORY; h++) begin
      candidate_valid[DEPTH+h] = history_valid[h];
      candidate_set[DEPTH+h] = history_set[h];
      candidate_way[DEPTH+h] = history_way[h];
      candidate_searchable[DEPTH+h] = history_searchable[h];
      candidate_tuple[DEPTH+h] = history_tuple[h];
      candidate_class[DEPTH+h] = history_class[h];
      candidate_result[DEPTH+h] = history_result[h];
    end
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      set_equal[c] = candidate_valid[c] && candidate_set[c] == search_set;
      tuple_match[c] = set_equal[c] && candidate_searchable[c] && candidate_tuple[c] == search_tuple;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      youngest_match[c] = tuple_match[c];
      for (int younger = 0; younger < c; younger++) begin
        if (tuple_match[younger]) begin
          youngest_match[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    search_way = '0;
    search_result = '0;
    search_class = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      search_way |= youngest_match[c] ? candidate_way[c] : 3'd0;
      search_result |= youngest_match[c] ? candidate_result[c] : 56'd0;
      search_class |= youngest_match[c] ? candidate_class[c] : 8'd0;
    end
  end

  assign search_hit = |tuple_match;
  assign search_same_set = |set_equal;

  // a write may be at the pins, one may be on the way from the top, and ins_ready promises a third
  logic [2:0] wait_count;
  logic       wait_expired;

  assign wait_expired = head_valid && !drain && wait_count == 3'd7;

  always_ff @(posedge clk) begin
    if (clear) begin
      ins_ready <= 1'b0;
      ins_ready_previous <= 1'b0;
      ins_wait <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      ins_ready <= 4'(count_next) + 4'(ins_ready_previous) + 4'(ins_ready) <= 4'(DEPTH - 1);
      ins_ready_previous <= ins_ready;
      ins_wait <= wait_expired;
      if (!head_valid || drain || wait_expired) begin
        wait_count <= 3'd0;
      end else begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

endmodule
