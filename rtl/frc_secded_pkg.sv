package frc_secded_pkg;

  parameter int COLUMNS = 120;

  function automatic int weight_of(input logic [7:0] value);
    int weight;
    weight = 0;
    for (int i = 0; i < 8; i++) begin
      weight += int'(value[i]);
    end
    return weight;
  endfunction

  // odd-weight columns of 3 or more bits, by weight and then by value
  function automatic logic [COLUMNS*8-1:0] column_table();
    logic [COLUMNS*8-1:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (weight_of(value[7:0]) == weight) begin
          columns[index*8 +: 8] = value[7:0];
          index++;
        end
      end
    end
    return columns;
  endfunction

  parameter logic [COLUMNS*8-1:0] COLUMN_TABLE = column_table();

endpackage
