module frc_miss_free_list (
  input  logic        clk,
  input  logic        clear,
  input  logic        walk_active,
  input  logic [7:0]  walk_index,

  input  logic        reserve_take,
  input  logic        hit_return,
  input  logic        miss_return,
  input  logic [1:0]  pop_request,
  output logic [7:0]  pop_node0,
  output logic [7:0]  pop_node1,
  input  logic        return_valid,
  input  logic [7:0]  return_node,
  output logic        credit_ok,
  output logic [8:0]  free_nodes,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_read_d1,
  output logic [31:0] capture_word
);

  localparam int POOL_DEPTH = 16;

  logic [7:0] pool [POOL_DEPTH];
  logic [4:0] pool_count;
  logic [7:0] spill [4];
  logic [2:0] spill_count;
  logic [6:0] stack_words;
  logic [2:0] reads_in_flight;
  logic       read_d1;
  logic       read_d2;
  logic [8:0] node_credit;

  // refill and spill decisions
  logic [5:0] pool_promised;
  logic       refill_room;
  logic       drain_to_pool;
  logic       spill_write;
  logic       refill_read;
  logic       walk_write;
  logic [2:0] append_count;
  logic [7:0] append_node [4];

  // returned nodes go back to the pool while it has room, and only a full pool spills to the sram
  assign pool_promised = {1'b0, pool_count} + {1'b0, reads_in_flight, 2'b00};
  assign drain_to_pool = !walk_active && !read_d2 && spill_count != 3'd0
                         && pool_promised + 6'(spill_count) <= 6'(POOL_DEPTH);
  assign refill_room = pool_promised + (drain_to_pool ? 6'(spill_count) : 6'd0) <= 6'(POOL_DEPTH - 4);
  assign spill_write = !walk_active && spill_count == 3'd4 && !drain_to_pool;
  assign refill_read = !walk_active && !spill_write && refill_room && stack_words != 7'd0;
  assign walk_write = walk_active && walk_index[7:6] == 2'b00;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      append_node[j] = read_d2 ? capture_word[8*j +: 8] : spill[j];
    end
    if (read_d2) begin
      append_count = 3'd4;
    end else if (drain_to_pool) begin
      append_count = spill_count;
    end else begin
      append_count = 3'd0;
    end
  end

  // returned nodes are taken a cycle late
  logic       returned_valid;
  logic [7:0] returned_node;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= return_valid;
    end
    returned_node <= return_node;
  end

  // sram
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  always_comb begin
    sram_ce = walk_write || spill_write || refill_read;
    sram_we = walk_write || spill_write;
    sram_addr = '0;
    sram_wdata = {spill[3], spill[2], spill[1], spill[0]};
    if (walk_write) begin
      sram_addr = {2'b00, walk_index[5:0]};
      sram_wdata = {walk_index[5:0], 2'd3, walk_index[5:0], 2'd2, walk_index[5:0], 2'd1, walk_index[5:0], 2'd0};
    end else if (spill_write) begin
      sram_addr = {1'b0, stack_words};
    end else begin
      sram_addr = {1'b0, stack_words - 7'd1};
    end
  end

  frc_sram #(.WORDS(256), .BITS(32)) u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // capture
  logic capture_clk;

  frc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_d1 || bist_read_d1),
    .test_enable(test_scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= sram_rdata;
  end

  // pool and spill buffer
  // pops are applied a cycle after the decision, which reads the pool past the ones still pending
  logic [1:0] pop_count;
  logic       return_delayed;
  logic [4:0] pool_kept;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      pop_count <= '0;
      return_delayed <= 1'b0;
    end else begin
      pop_count <= pop_request;
      return_delayed <= miss_return;
    end
  end

  logic [7:0] pool_next [POOL_DEPTH];

  assign pool_kept = pool_count - {3'b000, pop_count};

  always_comb begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      pool_next[i] = pool[i];
      if (i + 2 < POOL_DEPTH && pop_count == 2'd2) begin
        pool_next[i] = pool[i + 2];
      end else if (i + 1 < POOL_DEPTH && pop_count == 2'd1) begin
        pool_next[i] = pool[i + 1];
      end
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < append_count && 5'(i) == pool_kept + 5'(j)) begin
          pool_next[i] = append_node[j];
        end
      end
    end
  end

  always_comb begin
    case (pop_count)
      2'd0: begin
        pop_node0 = pool[0];
        pop_node1 = pool[1];
      end
      2'd1: begin
        pop_node0 = pool[1];
        pop_node1 = pool[2];
      end
      default: begin
        pop_node0 = pool[2];
        pop_node1 = pool[3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      pool[i] <= pool_next[i];
    end
    if (clear || walk_active) begin
      pool_count <= '0;
    end else begin
      pool_count <= pool_kept + {2'b00, append_count};
    end
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      spill_count <= '0;
    end else if (drain_to_pool || spill_write) begin
      spill[0] <= returned_node;
      spill_count <= {2'b00, returned_valid};
    end else if (returned_valid) begin
      spill[spill_count[1:0]] <= returned_node;
      spill_count <= spill_count + 3'd1;
    end
  end

  // stack of words in the sram
  always_ff @(posedge clk) begin
    if (clear) begin
      stack_words <= '0;
    end else if (walk_active) begin
      stack_words <= 7'd64;
    end else if (spill_write) begin
      stack_words <= stack_words + 7'd1;
    end else if (refill_read) begin
      stack_words <= stack_words - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      reads_in_flight <= '0;
    end else begin
      read_d1 <= refill_read;
      read_d2 <= read_d1;
      reads_in_flight <= reads_in_flight + 3'(refill_read) - 3'(read_d2);
    end
  end

  // node reserve
  logic [8:0] credit_up;
  logic [8:0] credit_down;

  // a slot that did not miss gives its nodes back from cycle 8, a miss a cycle after its decision with what it did
  // not pop
  assign credit_up = 9'(returned_valid) + (return_delayed ? 9'd2 : 9'd0) + (hit_return ? 9'd2 : 9'd0);
  assign credit_down = (reserve_take ? 9'd2 : 9'd0) + 9'(pop_count);

  always_ff @(posedge clk) begin
    if (clear) begin
      node_credit <= '0;
    end else if (walk_active) begin
      node_credit <= 9'd256;
    end else begin
      node_credit <= node_credit + credit_up - credit_down;
    end
  end

  // two acceptances are not counted yet when the front samples this
  assign credit_ok = node_credit >= 9'd6;
  assign free_nodes = node_credit;

  // checks, from the first walk on, because the pool holds no known nodes before it
`ifndef SYNTHESIS
  logic [255:0] node_is_free;
  logic         checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      node_is_free <= '0;
    end else if (walk_active) begin
      node_is_free <= '1;
      checking <= 1'b1;
    end else if (checking) begin
      assert (pool_count >= 5'(pop_count) + 5'(pop_request));
      if (pop_count != 2'd0) begin
        assert (node_is_free[pool[0]]);
        node_is_free[pool[0]] <= 1'b0;
      end
      if (pop_count == 2'd2) begin
        assert (node_is_free[pool[1]]);
        node_is_free[pool[1]] <= 1'b0;
      end
      if (returned_valid) begin
        assert (!node_is_free[returned_node]);
        node_is_free[returned_node] <= 1'b1;
      end
      assert (spill_count <= 3'd4);
      assert (pool_count <= 5'(POOL_DEPTH));
      assert (stack_words <= 7'd64);
      assert (!(returned_valid && spill_count == 3'd4 && !drain_to_pool && !spill_write));
      assert (10'(pool_count) + 10'(spill_count) + {1'b0, stack_words, 2'b00} + {5'd0, reads_in_flight, 2'b00} <= 10'd256);
      assert (10'(node_credit) + 10'(credit_up) >= 10'(credit_down));
    end
  end
`endif

endmodule
