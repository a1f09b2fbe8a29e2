module frc_miss_fifo (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         clear,
  input  logic         walk_active,
  input  logic         test_scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,

  input  logic         reserve_take,
  input  logic         reserve_return,
  input  logic         reserve_miss,
  output logic         credit_ok,

  input  logic         mis_ready,
  output logic         mis_valid,
  output logic [127:0] mis_data
);

  // the output register is the sixteenth entry
  localparam int DEPTH = 16;
  localparam int ARRAY_DEPTH = DEPTH - 1;

  logic [127:0] entry [ARRAY_DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   count;
  logic [4:0]   slot_credit;

  // output register
  logic output_load;
  logic output_clk;

  assign output_load = count != 4'd0 && (!mis_valid || mis_ready);

  frc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mis_data <= entry[read_pointer];
  end

  // the port reset clears the valid flop directly, so that no miss leaves at the edge that resets the fifo
  always_ff @(posedge clk) begin
    if (!port_rst_n || clear) begin
      mis_valid <= 1'b0;
    end else if (output_load) begin
      mis_valid <= 1'b1;
    end else if (mis_ready) begin
      mis_valid <= 1'b0;
    end
  end

  // entries
  for (genvar k = 0; k < ARRAY_DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    frc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push_valid && write_pointer == 4'(k)),
      .test_enable(test_scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // the push decision arrives late, so it only selects between two precomputed counts
  logic [3:0] count_kept;
  logic [3:0] count_pushed;

  assign count_kept = count - 4'(output_load);
  assign count_pushed = count_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == 4'(ARRAY_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (output_load) begin
        read_pointer <= (read_pointer == 4'(ARRAY_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= push_valid ? count_pushed : count_kept;
    end
  end

  // a slot that did not miss gives its fifo reserve back at once, and a miss a cycle later unless it pushed
  logic       miss_unused;
  logic [4:0] credit_up;
  logic [4:0] credit_down;

  always_ff @(posedge clk) begin
    if (clear || walk_active) begin
      miss_unused <= 1'b0;
    end else begin
      miss_unused <= reserve_return && reserve_miss && !push_valid;
    end
  end

  assign credit_up = 5'(reserve_return && !reserve_miss) + 5'(miss_unused) + 5'(mis_valid && mis_ready);
  assign credit_down = 5'(reserve_take);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_credit <= '0;
    end else if (walk_active) begin
      slot_credit <= 5'(DEPTH);
    end else begin
      slot_credit <= slot_credit + credit_up - credit_down;
    end
  end

  assign credit_ok = slot_credit >= 5'd3;

  // checks
  always_ff @(posedge clk) begin
    if (!clear && !walk_active) begin
      assert (!(push_valid && count == 4'(ARRAY_DEPTH)));
      assert (slot_credit + credit_up >= credit_down);
    end
  end

endmodule
