module frc_miss_fifo #(
  parameter int ENTRIES = 12
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         clear,
  input  logic         test_scan_en,

  input  logic         push_valid,
  input  logic [3:0]   push_pointer,

  input  logic [103:0] store_tuple [ENTRIES],
  input  logic [23:0]  store_handle [ENTRIES],
  output logic         mis_load,
  output logic [3:0]   mis_pointer,

  input  logic         mis_ready,
  output logic         mis_valid,
  output logic [127:0] mis_data
);

  // store pointers in acceptance order, the entry staying in the store until its miss is in the output register
  localparam int DEPTH = 16;

  logic [3:0] queue [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       output_load;
  logic       output_clk;

  assign output_load = count != 5'd0 && (!mis_valid || mis_ready);
  assign mis_load = output_load;
  assign mis_pointer = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer] <= push_pointer;
    end
  end

  frc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mis_data <= {store_tuple[mis_pointer], store_handle[mis_pointer]};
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

  // the push decision arrives late, so it only selects between two precomputed counts
  logic [4:0] count_kept;
  logic [4:0] count_pushed;

  assign count_kept = count - 5'(output_load);
  assign count_pushed = count_kept + 5'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= push_valid ? count_pushed : count_kept;
    end
  end

`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !clear) begin
      assert (!(push_valid && count == 5'(DEPTH)));
    end
  end
`endif

endmodule
