module frc_miss_insert_port
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         test_scan_en,

  input  logic         insert_load,
  input  logic [1:0]   insert_bank,
  input  logic [7:0]   insert_set,
  input  logic [167:0] insert_data,
  input  logic         insert_pending,

  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [1:0]   raw_bank,
  input  logic [1:0]   raw_op,
  input  logic [7:0]   raw_set,
  input  logic [2:0]   raw_way,
  input  logic [127:0] raw_data,

  output logic [3:0]   ins_valid,
  output logic [1:0]   ins_op,
  output logic [7:0]   ins_set,
  output logic [2:0]   ins_way,
  output logic [167:0] ins_data,
  input  logic [3:0]   ins_ready
);

  // each write is a one-cycle pulse, loaded only after its bank showed ins_ready. A result that is ready to
  // insert keeps raw writes out.
  assign raw_ready = ins_ready[raw_bank] && !insert_pending;

  logic raw_load;
  logic load;
  logic data_clk;

  assign raw_load = raw_valid && raw_ready;
  assign load = insert_load || raw_load;

  frc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (insert_load) begin
      ins_op <= INS_INSERT;
      ins_set <= insert_set;
      ins_way <= '0;
      ins_data <= insert_data;
    end else begin
      ins_op <= raw_op;
      ins_set <= raw_set;
      ins_way <= raw_way;
      ins_data <= {40'd0, raw_data};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ins_valid <= '0;
    end else if (insert_load) begin
      ins_valid <= 4'b0001 << insert_bank;
    end else if (raw_load) begin
      ins_valid <= 4'b0001 << raw_bank;
    end else begin
      ins_valid <= '0;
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
    if (checking && !clear) begin
      assert (!(insert_load && raw_load));
      assert ((ins_valid & (ins_valid - 1'b1)) == 4'b0000);
    end
  end
`endif

endmodule
