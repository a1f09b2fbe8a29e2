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

  // The pointers carry a wrap bit, so that no count sits behind mis_ready.
  logic [3:0] queue [DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       empty;
  logic       output_load;
  logic       output_clk;

  assign empty = write_pointer == read_pointer;
  assign output_load = !empty && (!mis_valid || mis_ready);
  assign mis_load = output_load;
  assign mis_pointer = queue[read_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[write_pointer[3:0]] <= push_pointer;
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

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 5'd1;
      end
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
      assert (!(push_valid && (write_pointer ^ read_pointer) == 5'b10000));
    end
  end
`endif

endmodule
