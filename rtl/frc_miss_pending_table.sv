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
  logic [7:0]       buffer_index [DEPTH];
  logic [119:0]     buffer_word [DEPTH];
  logic             shadow_valid [2];
  logic [7:0]       shadow_index [2];
  logic [119:0]     shadow_word [2];
  logic [255:0]     entry_valid;
  logic [7:0]       read_index;
  logic [4:0]       buffer_credit;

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

  // search of the write buffer and the drained entries
  logic [DEPTH-1:0] buffer_hit;
  logic [119:0]     buffer_hit_word;
  logic             shadow_hit [2];

  always_comb begin
    buffer_hit_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      buffer_hit[k] = buffer_valid[k] && buffer_index[k] == read_index;
      if (buffer_hit[k]) begin
        buffer_hit_word = buffer_hit_word | buffer_word[k];
      end
    end
    for (int s = 0; s < 2; s++) begin
      shadow_hit[s] = shadow_valid[s] && shadow_index[s] == read_index;
    end
  end

  always_comb begin
    if (|buffer_hit) begin
      read_word = {buffer_hit_word, 8'h00};
    end else if (shadow_hit[0]) begin
      read_word = {shadow_word[0], 8'h00};
    end else if (shadow_hit[1]) begin
      read_word = {shadow_word[1], 8'h00};
    end else begin
      read_word = capture_word;
    end
  end

  assign read_entry_valid = entry_valid[read_index];

  // buffer write: overwrite the entry of the same index unless it drains now
  logic             write_merge;
  logic [3:0]       write_slot;
  logic [3:0]       free_slot;
  logic             free_found;
  logic [DEPTH-1:0] slot_load;

  always_comb begin
    free_slot = '0;
    free_found = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!buffer_valid[k]) begin
        free_slot = 4'(k);
        free_found = 1'b1;
      end
    end
    write_merge = |buffer_hit && !(drain && buffer_hit[drain_slot]);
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

    always_ff @(posedge clk) begin
      if (clear || walk_active) begin
        buffer_valid[k] <= 1'b0;
      end else if (slot_load[k]) begin
        buffer_valid[k] <= 1'b1;
      end else if (drain && drain_slot == 4'(k)) begin
        buffer_valid[k] <= 1'b0;
      end
    end
  end

  // drained entries stay searchable for two cycles
  logic shadow_clk;

  frc_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (drain || shadow_valid[0]),
    .test_enable(test_scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_index[0] <= buffer_index[drain_slot];
    shadow_word[0] <= buffer_word[drain_slot];
    shadow_index[1] <= shadow_index[0];
    shadow_word[1] <= shadow_word[0];
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      shadow_valid[0] <= 1'b0;
      shadow_valid[1] <= 1'b0;
    end else begin
      shadow_valid[0] <= drain;
      shadow_valid[1] <= shadow_valid[0];
    end
  end

  // entry valid bits
  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      entry_valid <= '0;
    end else begin
      if (write_valid && set_valid) begin
        entry_valid[read_index] <= 1'b1;
      end
      if (free_valid) begin
        entry_valid[free_index] <= 1'b0;
      end
    end
  end

  // buffer reserve
  logic [4:0] credit_up;
  logic [4:0] credit_down;

  assign credit_up = 5'(reserve_return) + 5'(drain);
  assign credit_down = 5'(reserve_take) + 5'(write_valid && !write_merge);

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
        assert (!entry_valid[read_index]);
      end
      if (free_valid) begin
        assert (entry_valid[free_index]);
      end
      assert (buffer_credit + credit_up >= credit_down);
      assert ((buffer_hit & (buffer_hit - 1'b1)) == '0);
    end
  end

endmodule
