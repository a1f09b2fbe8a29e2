module frc_secded_decode #(
  parameter int DATA_BITS = 120
) (
  input  logic [7:0]           syndrome,
  output logic [DATA_BITS-1:0] data_mask,
  output logic                 correctable,
  output logic                 uncorrectable
);

  logic check_error;

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_column
    localparam logic [7:0] COLUMN = frc_secded_pkg::COLUMN_TABLE[i*8 +: 8];

    assign data_mask[i] = syndrome == COLUMN;
  end

  // a syndrome of weight one points at a check bit
  assign check_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;

  assign correctable = |data_mask | check_error;
  assign uncorrectable = syndrome != 8'd0 && !correctable;

endmodule
