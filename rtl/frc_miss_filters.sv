module frc_miss_filters
  import frc_pkg::*;
(
  input  logic           clk,
  input  logic           clear,
  input  logic           walk_active,
  input  logic [7:0]     walk_index,

  input  logic [3:0]     filter_enable,
  input  logic [15:0]    rare_window,
  input  logic [11:0]    rare_threshold,
  input  logic [7:0]     scan_threshold,
  input  logic [8*18-1:0] deny_list,

  input  logic           update_push,
  input  logic [103:0]   update_tuple,
  output logic           ev_filter_drop,

  input  logic           lookup_start,
  input  logic [103:0]   lookup_tuple,
  output logic           lookup_grant,
  output logic           lookup_done,
  output logic [7:0]     lookup_status,

  input  logic           test_mode,
  input  logic           test_scan_en,
  input  logic           bist_en,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [31:0]    bist_rare_wdata,
  input  logic [27:0]    bist_scan_wdata,
  input  logic           bist_rare_read_d1,
  input  logic           bist_scan_read_d1,
  output logic [31:0]    rare_capture,
  output logic [27:0]    scan_capture
);

  // word indexes and the destination group
  function automatic logic [7:0] rare_index_of(input logic [103:0] tuple);
    return tuple[23:16] ^ tuple[15:8];
  endfunction

  function automatic logic [5:0] scan_index_of(input logic [103:0] tuple);
    logic [31:0] source;
    source = tuple[103:72];
    return source[31:26] ^ source[25:20] ^ source[19:14] ^ source[13:8] ^ source[7:2] ^ {source[1:0], 4'b0000};
  endfunction

  function automatic logic [11:0] group_of(input logic [103:0] tuple);
    logic [31:0] destination;
    destination = tuple[71:40];
    return destination[31:20] ^ destination[19:8] ^ {destination[7:0], 4'b0000};
  endfunction

  // updates are taken a cycle after the decision
  logic        update_valid;
  logic [7:0]  update_rare;
  logic [5:0]  update_scan;
  logic [11:0] update_destination;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_push;
    end
    update_rare <= rare_index_of(update_tuple);
    update_scan <= scan_index_of(update_tuple);
    update_destination <= group_of(update_tuple);
  end

  // window of updates, dropped ones included
  logic [7:0]  window_number;
  logic [15:0] window_count;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      window_number <= '0;
      window_count <= '0;
    end else if (update_valid) begin
      if (window_count + 16'd1 >= rare_window) begin
        window_number <= window_number + 8'd1;
        window_count <= '0;
      end else begin
        window_count <= window_count + 16'd1;
      end
    end
  end

  // update queue
  logic [7:0]  queue_window [4];
  logic [7:0]  queue_rare [4];
  logic [5:0]  queue_scan [4];
  logic [11:0] queue_group [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_accept;

  assign queue_accept = update_valid && queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (queue_accept) begin
      queue_window[queue_tail] <= window_number;
      queue_rare[queue_tail] <= update_rare;
      queue_scan[queue_tail] <= update_scan;
      queue_group[queue_tail] <= update_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      ev_filter_drop <= 1'b0;
    end else begin
      if (queue_accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_accept) - 3'(queue_pop);
      ev_filter_drop <= update_valid && !queue_accept;
    end
  end

  // sram schedule: walk, update write, lookup read, update read
  logic update_d1;
  logic update_d2;
  logic lookup_pending;
  logic lookup_d1;
  logic lookup_d2;
  logic lookup_read;
  logic update_read;
  logic update_write;

  assign update_write = update_d2;
  assign lookup_read = (lookup_start || lookup_pending) && !walk_active && !update_write;
  assign lookup_grant = lookup_read;
  assign update_read = queue_count != 3'd0 && !walk_active && !update_d1 && !update_d2 && !lookup_read;
  assign queue_pop = update_write;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      update_d1 <= 1'b0;
      update_d2 <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_d1 <= 1'b0;
      lookup_d2 <= 1'b0;
    end else begin
      update_d1 <= update_read;
      update_d2 <= update_d1;
      lookup_d1 <= lookup_read;
      lookup_d2 <= lookup_d1;
      lookup_pending <= (lookup_start || lookup_pending) && !lookup_read;
    end
  end

  // new words of an update
  logic [7:0]  update_window;
  logic [11:0] update_group;
  logic [7:0]  rare_old_window;
  logic [11:0] rare_current;
  logic [11:0] rare_previous;
  logic [31:0] rare_new;
  logic [7:0]  scan_old_window;
  logic [11:0] scan_group;
  logic [7:0]  scan_count;
  logic [27:0] scan_new;

  assign update_window = queue_window[queue_head];
  assign update_group = queue_group[queue_head];
  assign rare_old_window = rare_capture[31:24];
  assign rare_current = rare_capture[23:12];
  assign rare_previous = rare_capture[11:0];
  assign scan_old_window = scan_capture[27:20];
  assign scan_group = scan_capture[19:8];
  assign scan_count = scan_capture[7:0];

  always_comb begin
    if (rare_old_window == update_window) begin
      rare_new = {update_window, (rare_current == 12'hFFF) ? rare_current : rare_current + 12'd1, rare_previous};
    end else if (rare_old_window == update_window - 8'd1) begin
      rare_new = {update_window, 12'd1, rare_current};
    end else begin
      rare_new = {update_window, 12'd1, 12'd0};
    end

    if (scan_old_window != update_window) begin
      scan_new = {update_window, update_group, 8'd1};
    end else if (scan_group != update_group) begin
      scan_new = {update_window, update_group, (scan_count == 8'hFF) ? scan_count : scan_count + 8'd1};
    end else begin
      scan_new = scan_capture;
    end
  end

  // srams
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  rare_addr;
  logic [5:0]  scan_addr;
  logic [31:0] rare_wdata;
  logic [27:0] scan_wdata;
  logic [31:0] rare_rdata;
  logic [27:0] scan_rdata;
  logic        scan_ce;

  always_comb begin
    sram_ce = walk_active || update_write || lookup_read || update_read;
    sram_we = walk_active || update_write;
    rare_wdata = walk_active ? 32'd0 : rare_new;
    scan_wdata = walk_active ? 28'd0 : scan_new;
    if (walk_active) begin
      rare_addr = walk_index;
      scan_addr = walk_index[5:0];
    end else if (update_write || update_read) begin
      rare_addr = queue_rare[queue_head];
      scan_addr = queue_scan[queue_head];
    end else begin
      rare_addr = rare_index_of(lookup_tuple);
      scan_addr = scan_index_of(lookup_tuple);
    end
  end

  assign scan_ce = sram_ce && !(walk_active && walk_index[7:6] != 2'b00);

  frc_sram #(.WORDS(256), .BITS(32)) u_rare_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (rare_addr),
    .wdata       (rare_wdata),
    .rdata       (rare_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_rare_wdata)
  );

  frc_sram #(.WORDS(64), .BITS(28)) u_scan_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .ce          (scan_ce),
    .we          (sram_we),
    .addr        (scan_addr),
    .wdata       (scan_wdata),
    .rdata       (scan_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce && bist_addr[7:6] == 2'b00),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_scan_wdata)
  );

  // capture
  logic read_d1;
  logic rare_clk;
  logic scan_clk;

  assign read_d1 = update_d1 || lookup_d1;

  frc_clock_gate u_rare_gate (
    .clk        (clk),
    .enable     (read_d1 || bist_rare_read_d1),
    .test_enable(test_scan_en),
    .gated_clk  (rare_clk)
  );

  frc_clock_gate u_scan_gate (
    .clk        (clk),
    .enable     (read_d1 || bist_scan_read_d1),
    .test_enable(test_scan_en),
    .gated_clk  (scan_clk)
  );

  always_ff @(posedge rare_clk) begin
    rare_capture <= rare_rdata;
  end

  always_ff @(posedge scan_clk) begin
    scan_capture <= scan_rdata;
  end

  // the port filters are decided at the read, because the tuple may change before the capture
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic        dns_match;
  logic        deny_match;
  logic        dns_d1;
  logic        dns_d2;
  logic        deny_d1;
  logic        deny_d2;
  logic [11:0] rare_last_count;
  logic        rare_match;
  logic        scan_match;

  assign source_port = lookup_tuple[39:24];
  assign destination_port = lookup_tuple[23:8];
  assign dns_match = source_port == 16'd53 || destination_port == 16'd53;

  always_comb begin
    deny_match = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (deny_list[18*k + 17] && deny_list[18*k +: 16] == (deny_list[18*k + 16] ? source_port : destination_port)) begin
        deny_match = 1'b1;
      end
    end
  end

  // The words read hold every update older than the queue's head, so the read is judged in the head's window,
  // or in the current one when the queue is empty. The window number moves on as updates enter the queue.
  logic [7:0]  read_window;
  logic [7:0]  read_window_d1;
  logic [7:0]  read_window_d2;

  assign read_window = queue_count != 3'd0 ? queue_window[queue_head] : window_number;

  always_ff @(posedge clk) begin
    dns_d1 <= dns_match;
    deny_d1 <= deny_match;
    read_window_d1 <= read_window;
    dns_d2 <= dns_d1;
    deny_d2 <= deny_d1;
    read_window_d2 <= read_window_d1;
  end

  always_comb begin
    if (rare_old_window == read_window_d2) begin
      rare_last_count = rare_previous;
    end else if (rare_old_window == read_window_d2 - 8'd1) begin
      rare_last_count = rare_current;
    end else begin
      rare_last_count = '0;
    end
    rare_match = rare_last_count < rare_threshold;
    scan_match = scan_old_window == read_window_d2 && scan_count >= scan_threshold;
  end

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_d2;
    end
    if (filter_enable[0] && dns_d2) begin
      lookup_status <= STATUS_REJECT_DNS;
    end else if (filter_enable[1] && deny_d2) begin
      lookup_status <= STATUS_REJECT_DENY;
    end else if (filter_enable[2] && rare_match) begin
      lookup_status <= STATUS_REJECT_RARE;
    end else if (filter_enable[3] && scan_match) begin
      lookup_status <= STATUS_REJECT_SCAN;
    end else begin
      lookup_status <= STATUS_CACHED;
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
      assert (queue_count <= 3'd4);
      assert (!(lookup_start && lookup_pending));
    end
  end
`endif

endmodule
