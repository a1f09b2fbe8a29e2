module frc_front_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         walk_done,
  input  logic         bist_active,
  input  logic         reserve_ok,
  input  logic [3:0]   ins_wait,

  input  logic         hdr_valid,
  input  logic [159:0] hdr_data,
  output logic         hdr_ready,

  output logic         desc_valid,
  output logic [103:0] desc_tuple,
  output logic [15:0]  desc_type,
  output logic [23:0]  desc_handle
);

  // the ready flop takes the rst_n pin rather than the registered reset, so that
  // the port closes no later than the edge at which the logic behind it is reset
  always_ff @(posedge clk) begin
    hdr_ready <= rst_n && reset_n && walk_done && !bist_active && reserve_ok && ins_wait == 4'b0000;
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= hdr_valid && hdr_ready;
    end
  end

  // the length field is not used
  always_ff @(posedge clk) begin
    desc_tuple <= hdr_data[159:56];
    desc_type <= hdr_data[39:24];
    desc_handle <= hdr_data[23:0];
  end

endmodule
