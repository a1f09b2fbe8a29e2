module frc_front_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_active,
  input  logic       bist_bus_idle,
  output logic       reset_n,
  output logic       walk_active,
  output logic [7:0] walk_index,
  output logic       walk_done,
  output logic       ports_open
);

  logic walk_request;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the initialization walk waits for the pair copies of the BIST bus to fall,
  // so that no bank sees a clear while its collars still select the BIST inputs
  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      walk_request <= 1'b1;
      walk_active <= 1'b0;
      walk_index <= 8'd0;
      walk_done <= 1'b0;
    end else if (walk_request) begin
      if (bist_bus_idle) begin
        walk_request <= 1'b0;
        walk_active <= 1'b1;
      end
    end else if (walk_active) begin
      walk_index <= walk_index + 8'd1;
      if (walk_index == 8'd255) begin
        walk_active <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ports_open <= rst_n && reset_n && walk_done && !bist_active;
  end

endmodule
