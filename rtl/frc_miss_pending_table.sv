module frc_miss_pending_table #(
  parameter int ENTRIES = 12,
  parameter int DRAIN_BACKLOG = 3
) (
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

  input  logic [103:0] store_tuple [ENTRIES],
  input  logic [7:0]   store_index [ENTRIES],
  input  logic         write_valid,
  input  logic [3:0]   write_pointer,
  input  logic [7:0]   write_head,
  input  logic [7:0]   write_tail,
  input  logic         set_valid,
  input  logic         free_valid,
  input  logic [7:0]   free_index,
  output logic [ENTRIES-1:0] buffer_valid,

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

  // write buffer, one entry per descriptor store entry, whose tuple and index it names
  logic [ENTRIES-1:0] drained;
  logic [7:0]         buffer_head [ENTRIES];
  logic [7:0]         buffer_tail [ENTRIES];
  logic [255:0]       entry_valid;
  logic [7:0]         read_index;

  // drain choice
  logic       drain;
  logic [3:0] drain_slot;

  always_comb begin
    drain_slot = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (buffer_valid[k]) begin
        drain_slot = 4'(k);
      end
    end
  end

  // The miss read samples at edge 8 ahead of everything else. A backlog of queued writes drains ahead of a result
  // read, because each queued write holds a descriptor store entry and a full store refuses lookups.
  logic drain_first;

  assign result_grant = result_request && !miss_read && !drain_first;
  assign drain = |buffer_valid && !miss_read && (!result_request || drain_first);

  // sram
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [7:0]   other_addr;
  logic [127:0] sram_rdata;

  assign other_addr = result_request && !drain_first ? result_index : store_index[drain_slot];
  assign sram_addr = miss_read ? miss_index : other_addr;
  assign sram_ce = miss_read || result_request || |buffer_valid;

  frc_sram #(.WORDS(256), .BITS(128)) u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (sram_ce),
    .we          (drain),
    .addr        (sram_addr),
    .wdata       ({store_tuple[drain_slot], buffer_head[drain_slot], buffer_tail[drain_slot], 8'h00}),
    .rdata       (sram_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // The backlog is counted at the last edge to keep the count off the SRAM address. With a threshold of 2 or more the
  // buffer still holds a write when the flag is seen, since only one entry drains per cycle.
  logic [4:0] queued;

  always_comb begin
    queued = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      queued = queued + 5'(buffer_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      drain_first <= 1'b0;
    end else begin
      drain_first <= queued >= 5'(DRAIN_BACKLOG);
    end
  end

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

  // the index compare is done a cycle ahead, which is safe because an entry keeps its index while it is busy
  logic [ENTRIES-1:0] index_match;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      index_match[k] <= store_index[k] == index_d1;
    end
  end

  // Search of the write buffer: a queued write first, then the entry drained at the last edge. A read is searched
  // two cycles after its address, so the read that saw the SRAM before a drain is searched at the latest in the
  // cycle after the drain, and the port is busy with the drain itself in between.
  logic [ENTRIES-1:0] buffer_hit;
  logic [ENTRIES-1:0] drained_hit;
  logic [ENTRIES-1:0] select;
  logic [119:0]       selected_word;

  always_comb begin
    buffer_hit = buffer_valid & index_match;
    drained_hit = drained & index_match;
    select = |buffer_hit ? buffer_hit : drained_hit;
    selected_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (select[k]) begin
        selected_word = selected_word | {store_tuple[k], buffer_head[k], buffer_tail[k]};
      end
    end
    if (|select) begin
      read_word = {selected_word, 8'h00};
    end else begin
      read_word = capture_word;
    end
  end

  // a new write replaces a queued write of the same index, which then no longer drains
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = write_valid && write_pointer == 4'(k);

    frc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_scan_en),
      .gated_clk  (entry_clk)
    );

    // each entry keeps its own registers, since an array written under
    // sixteen gated clocks reads as a memory with sixteen write clocks
    logic [7:0] head;
    logic [7:0] tail;

    always_ff @(posedge entry_clk) begin
      head <= write_head;
      tail <= write_tail;
    end

    assign buffer_head[k] = head;
    assign buffer_tail[k] = tail;

    always_ff @(posedge clk) begin
      if (clear || walk_active) begin
        buffer_valid[k] <= 1'b0;
        drained[k] <= 1'b0;
      end else begin
        if (load) begin
          buffer_valid[k] <= 1'b1;
        end else if ((drain && drain_slot == 4'(k)) || (write_valid && buffer_hit[k])) begin
          buffer_valid[k] <= 1'b0;
        end
        drained[k] <= drain && drain_slot == 4'(k);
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

  // checks, from the first reset on
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !clear && !walk_active) begin
      if (write_valid) begin
        assert (read_is_miss);
        assert (!buffer_valid[write_pointer] && !drained[write_pointer]);
        assert (store_index[write_pointer] == read_index);
      end
      if (write_valid && set_valid) begin
        assert (!read_entry_valid);
      end
      if (free_valid) begin
        assert (entry_valid[free_index] || (set_pending && set_index == free_index));
        assert (!(write_valid && free_index == read_index));
      end
      // The match is checked only where a read is searched. In other cycles the SRAM address can be the index of an
      // entry never written since reset, which is unknown in a four-state run.
      if (read_is_miss || read_is_result) begin
        assert ($onehot0(buffer_hit));
      end
      assert (!(drain_first && !(|buffer_valid)));
      assert ($onehot0(drained));
      if (|drained) begin
        assert (!miss_d1 && !result_d1);
      end
    end
  end
`endif

endmodule
