module frc_miss_closing_table (
  input  logic        clk,
  input  logic        clear,
  input  logic        walk_active,
  input  logic        test_scan_en,

  input  logic        allocate,
  input  logic [7:0]  allocate_index,
  input  logic [55:0] allocate_result,
  input  logic [7:0]  allocate_class,
  input  logic [7:0]  allocate_status,
  input  logic [7:0]  allocate_head,
  input  logic [7:0]  allocate_tail,
  input  logic [23:0] allocate_handle,
  output logic        full,

  input  logic        park_valid,
  input  logic [7:0]  park_index,
  input  logic [7:0]  park_node,

  input  logic [7:0]  search_index,
  output logic        search_hit,
  output logic        search_young,
  input  logic [7:0]  result_index,
  output logic        result_hit,
  input  logic [23:0] result_handle,
  output logic        result_duplicate,

  output logic [3:0]  entry_busy,
  output logic [3:0]  entry_done,
  output logic [7:0]  entry_index [4],
  output logic [7:0]  entry_current [4],
  output logic [7:0]  entry_tail [4],
  output logic [55:0] entry_result [4],
  output logic [7:0]  entry_class [4],
  output logic [7:0]  entry_status [4],
  output logic [3:0]  entry_older [4],

  input  logic        advance_valid,
  input  logic [1:0]  advance_entry,
  input  logic [7:0]  advance_node,
  input  logic        leave_valid,
  input  logic [1:0]  leave_entry,
  output logic [23:0] leave_handle
);

  logic [3:0]  age [4];
  logic [23:0] entry_handle [4];
  logic [1:0] free_entry;

  assign full = &entry_busy;

  always_comb begin
    free_entry = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_busy[i]) begin
        free_entry = 2'(i);
      end
    end
  end

  // search by pending-table index
  always_comb begin
    search_hit = 1'b0;
    search_young = 1'b0;
    result_hit = 1'b0;
    result_duplicate = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_busy[i] && entry_index[i] == search_index) begin
        search_hit = 1'b1;
        search_young = age[i] <= 4'd8;
      end
      if (entry_busy[i] && entry_index[i] == result_index) begin
        result_hit = 1'b1;
        result_duplicate = entry_handle[i] == result_handle;
      end
      // Done from age 9 on, so that the leave lands at the tenth edge after the decision. The last lookup parked
      // here decides at age 8 and is written at the edge after it, so no park is lost.
      entry_done[i] = age[i] >= 4'd9;
    end
  end

  assign leave_handle = entry_handle[leave_entry];

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic load;
    logic data_clk;

    assign load = allocate && free_entry == 2'(i);

    frc_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_scan_en),
      .gated_clk  (data_clk)
    );

    // the release status is one of 8'h01 and 8'h11 to 8'h14, kept as bits 4 and 2:0
    logic [7:0]  stored_index;
    logic [55:0] stored_result;
    logic [7:0]  stored_class;
    logic [3:0]  stored_status;
    // The first packet's handle is kept here to recognize a repeated result, since the walk returns the head
    // node to the free list long before the flow leaves.
    logic [23:0] stored_handle;

    always_ff @(posedge data_clk) begin
      stored_index <= allocate_index;
      stored_handle <= allocate_handle;
      stored_result <= allocate_result;
      stored_class <= allocate_class;
      stored_status <= {allocate_status[4], allocate_status[2:0]};
    end

    assign entry_index[i] = stored_index;
    assign entry_result[i] = stored_result;
    assign entry_class[i] = stored_class;
    assign entry_status[i] = {3'b000, stored_status[3], 1'b0, stored_status[2:0]};
    assign entry_handle[i] = stored_handle;

    always_ff @(posedge clk) begin
      if (clear || walk_active) begin
        entry_busy[i] <= 1'b0;
      end else if (load) begin
        entry_busy[i] <= 1'b1;
      end else if (leave_valid && leave_entry == 2'(i)) begin
        entry_busy[i] <= 1'b0;
      end

      if (load) begin
        age[i] <= '0;
      end else if (age[i] != 4'd15) begin
        age[i] <= age[i] + 4'd1;
      end

      // the walk reads the head node again for the first packet's handle
      if (load) begin
        entry_current[i] <= allocate_head;
      end else if (advance_valid && advance_entry == 2'(i)) begin
        entry_current[i] <= advance_node;
      end

      // a packet parked in the same cycle extends the queue
      if (load) begin
        entry_tail[i] <= (park_valid && park_index == allocate_index) ? park_node : allocate_tail;
      end else if (entry_busy[i] && park_valid && park_index == entry_index[i]) begin
        entry_tail[i] <= park_node;
      end

      for (int j = 0; j < 4; j++) begin
        if (load) begin
          entry_older[i][j] <= j != i && entry_busy[j];
        end else if (allocate && free_entry == 2'(j)) begin
          entry_older[i][j] <= 1'b0;
        end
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
      assert (!(allocate && full));
      for (int i = 0; i < 4; i++) begin
        assert (!(allocate && entry_busy[i] && entry_index[i] == allocate_index));
      end
      if (leave_valid) begin
        assert (entry_busy[leave_entry] && entry_done[leave_entry]);
        assert (entry_current[leave_entry] == entry_tail[leave_entry]);
      end
    end
  end
`endif

endmodule
