module frc_front_hash (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                bist_active,

  input  logic                desc_valid,
  input  logic                desc_config,
  input  logic [103:0]        desc_tuple,
  input  logic                raw_read,
  input  logic [1:0]          raw_read_bank,
  input  logic [7:0]          raw_read_set,
  input  logic [2:0]          raw_read_way,
  input  logic                raw_read_kind,
  input  logic [1:0]          raw_read_slice,

  output logic [1:0]          hash_bank,
  output logic [7:0]          hash_index,

  // pair 0 holds banks 0 and 2 (west), pair 1 banks 1 and 3 (east)
  output logic [1:0][1:0]     pair_valid,
  output logic [1:0]          pair_raw,
  output logic [1:0][7:0]     pair_set,
  output logic [1:0][103:0]   pair_tuple,
  output logic [1:0][2:0]     pair_way,
  output logic [1:0]          pair_kind,
  output logic [1:0][1:0]     pair_slice
);

  logic [31:0] crc;
  logic        lookup_valid;
  logic [1:0]  lookup_bank;
  logic [7:0]  lookup_set;

  frc_crc32 u_crc (
    .tuple(desc_tuple),
    .crc  (crc)
  );

  assign hash_bank = crc[1:0];
  assign hash_index = crc[17:10];

  assign lookup_valid = desc_valid && (!desc_config || raw_read);
  assign lookup_bank = raw_read ? raw_read_bank : crc[1:0];
  assign lookup_set = raw_read ? raw_read_set : crc[9:2];

  // lookup register of each pair, placed near its banks
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n || bist_active) begin
        pair_valid[pair] <= 2'b00;
      end else begin
        pair_valid[pair][0] <= lookup_valid && lookup_bank == 2'(pair);
        pair_valid[pair][1] <= lookup_valid && lookup_bank == 2'(pair + 2);
      end
    end

    always_ff @(posedge clk) begin
      pair_raw[pair] <= raw_read;
      pair_set[pair] <= lookup_set;
      pair_tuple[pair] <= desc_tuple;
      pair_way[pair] <= raw_read_way;
      pair_kind[pair] <= raw_read_kind;
      pair_slice[pair] <= raw_read_slice;
    end
  end

  // checks, from the first reset on
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert ($onehot0(pair_valid)) else $error("more than one bank lookup in one cycle");
    end
  end
`endif

endmodule
