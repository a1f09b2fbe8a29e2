module frc_miss_pending_table (
  input  logic         clk,
  input  logic         clear,
  input  logic         walk_active,

  input  logic         miss_read,
  input  logic [7:0]   miss_index,
  input  logic         result_request,
  input  logic [7:0]   result_index,
  output logic         result_grant,

  output logic         read_is_miss,
  output logic         read_is_result,
  output logic [127:0] read_word,
  output logic         read_entry_valid,

  input  logic         write_valid,
  input  logic [127:0] write_word,
  input  logic         set_valid,
  input  logic         free_valid,
  input  logic [7:0]   free_index,

  input  logic         reserve_take,
  input  logic         reserve_return,
  input  logic         reserve_miss,
  output logic         credit_ok,

  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic         bist_read_d1,
  output logic [127:0] capture_word
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0] buffer_valid;
  logic [DEPTH-1:0] drained_recent;
  logic [DEPTH-1:0] drained_old;
  logic [7:0]       buffer_index [DEPTH];
  logic [119:0]     buffer_word [DEPTH];
  logic [255:0]     entry_valid;
  logic [7:0]       read_index;
  logic [4:0]       buffer_credit;
  logic [DEPTH-1:0] slot_load;

  // drain choice
  logic       drain;
  logic [3:0] drain_slot;

  always_comb begin
    drain_slot = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (buffer_valid[k]) begin
        drain_slot = 4'(k);
      end
    end
  end

  // the miss read samples at edge 8 ahead of everything else
  assign result_grant = result_request && !miss_read;
  assign drain = |buffer_valid && !miss_read && !result_request;

  // sram
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [7:0]   other_addr;
  logic [127:0] sram_rdata;

  assign other_addr = result_request ? result_index : buffer_index[drain_slot];
  assign sram_addr = miss_read ? miss_index : other_addr;
  assign sram_ce = miss_read || result_request || |buffer_valid;

  frc_sram #(.WORDS(256), .BITS(128)) u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (sram_ce),
    .we          (drain),
    .addr        (sram_addr),
    .wdata       ({buffer_word[drain_slot], 8'h00}),
    .rdata       (sram_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // read tags
  logic       miss_d1;
  logic       result_d1;
  logic [7:0] index_d1;

  always_ff @(posedge clk) begin
    if (clear) begin
      miss_d1 <= 1'b0;
      result_d1 <= 1'b0;
      read_is_miss <= 1'b0;
      read_is_result <= 1'b0;
    end else begin
      miss_d1 <= miss_read;
      result_d1 <= result_grant;
      read_is_miss <= miss_d1;
      read_is_result <= result_d1;
    end
    index_d1 <= sram_addr;
    read_index <= index_d1;
  end

  // capture
  logic capture_clk;

  frc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (miss_d1 || result_d1 || bist_read_d1),
    .test_enable(test_scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= sram_rdata;
  end

  // the index compare is done a cycle ahead, and a slot written at the capture edge takes the writer's index
  logic [DEPTH-1:0] index_match;
  logic [DEPTH-1:0] match_ahead;
  logic             same_as_writer;

  assign same_as_writer = read_index == index_d1;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      match_ahead[k] = slot_load[k] ? same_as_writer : buffer_index[k] == index_d1;
    end
  end

  always_ff @(posedge clk) begin
    index_match <= match_ahead;
  end

  // search of the write buffer: a queued write first, then the entries drained one and two edges ago
  logic [DEPTH-1:0] buffer_hit;
  logic [DEPTH-1:0] recent_hit;
  logic [DEPTH-1:0] old_hit;
  logic [DEPTH-1:0] select;
  logic [119:0]     selected_word;

  always_comb begin
    buffer_hit = buffer_valid & index_match;
    recent_hit = drained_recent & index_match;
    old_hit = drained_old & index_match;
    if (|buffer_hit) begin
      select = buffer_hit;
    end else if (|recent_hit) begin
      select = recent_hit;
    end else begin
      select = old_hit;
    end
    selected_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (select[k]) begin
        selected_word = selected_word | buffer_word[k];
      end
    end
    if (|select) begin
      read_word = {selected_word, 8'h00};
    end else begin
      read_word = capture_word;
    end
  end

  // buffer write: overwrite the queued entry of the same index
  logic             write_merge;
  logic             supersede;
  logic [3:0]       write_slot;
  logic [3:0]       free_slot;
  logic             free_found;

  always_comb begin
    free_slot = '0;
    free_found = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!buffer_valid[k] && !drained_recent[k] && !drained_old[k]) begin
        free_slot = 4'(k);
        free_found = 1'b1;
      end
    end
    // the slot next in line to drain is never merged into, whether or not the port is free, to keep the late miss
    // read out of this path. The new entry supersedes it instead.
    write_merge = |buffer_hit && !buffer_hit[drain_slot];
    supersede = write_valid && |buffer_hit && !write_merge;
    write_slot = free_slot;
    for (int k = 0; k < DEPTH; k++) begin
      if (buffer_hit[k] && write_merge) begin
        write_slot = 4'(k);
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      slot_load[k] = write_valid && write_slot == 4'(k);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_clk;

    frc_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_load[k]),
      .test_enable(test_scan_en),
      .gated_clk  (slot_clk)
    );

    logic [7:0]   stored_index;
    logic [119:0] stored_word;

    always_ff @(posedge slot_clk) begin
      stored_index <= read_index;
      stored_word <= write_word[127:8];
    end

    assign buffer_index[k] = stored_index;
    assign buffer_word[k] = stored_word;

    // a drained entry keeps its slot, and stays searchable, for two more cycles
    always_ff @(posedge clk) begin
      if (clear || walk_active) begin
        buffer_valid[k] <= 1'b0;
        drained_recent[k] <= 1'b0;
        drained_old[k] <= 1'b0;
      end else begin
        if (slot_load[k]) begin
          buffer_valid[k] <= 1'b1;
        end else if ((drain && drain_slot == 4'(k)) || (supersede && buffer_hit[k])) begin
          buffer_valid[k] <= 1'b0;
        end
        drained_recent[k] <= drain && drain_slot == 4'(k);
        drained_old[k] <= drained_recent[k];
      end
    end
  end

  // entry valid bits are written a cycle after the decision, and the search sees the pending change
  logic       set_pending;
  logic [7:0] set_index;
  logic       free_pending;
  logic [7:0] free_index_delayed;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      set_pending <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      set_pending <= write_valid && set_valid;
      free_pending <= free_valid;
    end
    set_index <= read_index;
    free_index_delayed <= free_index;
  end

  assign read_entry_valid = (entry_valid[read_index] || (set_pending && set_index == read_index))
                            && !(free_pending && free_index_delayed == read_index);

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      entry_valid <= '0;
    end else begin
      if (free_pending) begin
        entry_valid[free_index_delayed] <= 1'b0;
      end
      if (set_pending) begin
        entry_valid[set_index] <= 1'b1;
      end
    end
  end

  // a slot that did not miss gives its buffer reserve back at once, and a miss a cycle later unless it took a
  // new buffer entry
  logic       slot_freed;
  logic       miss_unused;
  logic       superseded_delayed;
  logic [4:0] credit_up;
  logic [4:0] credit_down;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      miss_unused <= 1'b0;
      superseded_delayed <= 1'b0;
    end else begin
      miss_unused <= reserve_return && reserve_miss && !(write_valid && !write_merge);
      superseded_delayed <= supersede && !drain;
    end
  end

  assign slot_freed = |drained_old;
  assign credit_up = 5'(reserve_return && !reserve_miss) + 5'(miss_unused) + 5'(slot_freed) + 5'(superseded_delayed);
  assign credit_down = 5'(reserve_take);

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_credit <= '0;
    end else if (walk_active) begin
      buffer_credit <= 5'(DEPTH);
    end else begin
      buffer_credit <= buffer_credit + credit_up - credit_down;
    end
  end

  assign credit_ok = buffer_credit >= 5'd3;

  // checks
  always_ff @(posedge clk) begin
    if (!clear && !walk_active) begin
      if (write_valid) begin
        assert (read_is_miss);
        assert (write_merge || free_found);
      end
      if (write_valid && set_valid) begin
        assert (!read_entry_valid);
      end
      if (free_valid) begin
        assert (entry_valid[free_index] || (set_pending && set_index == free_index));
        assert (!(write_valid && free_index == read_index));
      end
      assert (buffer_credit + credit_up >= credit_down);
      assert ((buffer_hit & (buffer_hit - 1'b1)) == '0);
      assert ((recent_hit & (recent_hit - 1'b1)) == '0);
      assert ((old_hit & (old_hit - 1'b1)) == '0);
      assert ((drained_old & (drained_old - 1'b1)) == '0);
    end
  end

endmodule
