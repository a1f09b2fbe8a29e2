module frc_crc32 (
  input  logic [103:0] tuple,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // bit-serial definition, most significant tuple bit first; synthesis flattens it
  always_comb begin
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[31] ^ tuple[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
  end

endmodule
