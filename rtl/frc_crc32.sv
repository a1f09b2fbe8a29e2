module frc_crc32 (
  input  logic [103:0] tuple,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  typedef logic [31:0][103:0] mask_t;

  // column j of the matrix: which tuple bits reach crc bit j
  function automatic mask_t tuple_masks();
    mask_t masks;
    masks = '0;
    for (int bit_index = 0; bit_index < 104; bit_index++) begin
      logic [31:0] value;
      value = 32'd0;
      for (int i = 103; i >= 0; i--) begin
        logic feedback;
        feedback = value[31] ^ (i == bit_index);
        value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][bit_index] = value[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0] initial_term();
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int i = 103; i >= 0; i--) begin
      logic feedback;
      feedback = value[31];
      value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  localparam mask_t MASKS = tuple_masks();
  localparam logic [31:0] OFFSET = initial_term();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc[j] = ^(tuple & MASKS[j]) ^ OFFSET[j];
  end

endmodule
