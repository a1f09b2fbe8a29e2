module frc_secded_encode #(
  parameter int DATA_BITS = 120
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [7:0]           check
);

  localparam logic [frc_secded_pkg::COLUMNS*8-1:0] COLUMNS = frc_secded_pkg::COLUMN_TABLE;

  logic [7:0][DATA_BITS-1:0] selected;

  for (genvar j = 0; j < 8; j++) begin : g_check
    for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
      assign selected[j][i] = data[i] & COLUMNS[i*8 + j];
    end

    assign check[j] = ^selected[j];
  end

endmodule
