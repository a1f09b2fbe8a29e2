module frc_bank_lru #(
  parameter int WAYS = frc_pkg::WAYS
) (
  input  logic       clk,

  input  logic       touch_valid,
  input  logic [7:0] touch_set,
  input  logic [2:0] touch_way,

  input  logic       choose_valid,
  input  logic [7:0] choose_set,
  output logic [2:0] victim_way,

  input  logic       clear_valid,
  input  logic [7:0] clear_set
);

  localparam int NODES = WAYS - 1;

  // each node splits its ways in two halves, the lower one taking the odd way, and nodes are
  // numbered depth first. Unlike a heap order, this fills every way of a cleared set for any WAYS.
  function automatic logic [NODES-1:0] path_of(input int way);
    logic [NODES-1:0] path;
    int low;
    int high;
    int middle;
    int node;
    path = '0;
    low = 0;
    high = WAYS;
    node = 0;
    while (high - low > 1) begin
      middle = low + (high - low + 1) / 2;
      path[node] = 1'b1;
      if (way < middle) begin
        node = node + 1;
        high = middle;
      end else begin
        node = node + middle - low;
        low = middle;
      end
    end
    return path;
  endfunction

  // set where the way lies in the upper half of the node
  function automatic logic [NODES-1:0] side_of(input int way);
    logic [NODES-1:0] side;
    int low;
    int high;
    int middle;
    int node;
    side = '0;
    low = 0;
    high = WAYS;
    node = 0;
    while (high - low > 1) begin
      middle = low + (high - low + 1) / 2;
      if (way < middle) begin
        node = node + 1;
        high = middle;
      end else begin
        side[node] = 1'b1;
        node = node + middle - low;
        low = middle;
      end
    end
    return side;
  endfunction

  logic [NODES-1:0] state [256];

  // touch of the hit way
  logic [NODES-1:0] touch_path;
  logic [NODES-1:0] touch_bits;

  always_comb begin
    touch_path = '0;
    touch_bits = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (touch_way == 3'(w)) begin
        touch_path = path_of(w);
        touch_bits = ~side_of(w);
      end
    end
  end

  // victim from the stored state and the touch written in this cycle
  logic [NODES-1:0] stored_bits;
  logic [NODES-1:0] current_bits;
  logic [NODES-1:0] choose_path;
  logic [NODES-1:0] choose_bits;

  assign stored_bits = state[choose_set];

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      if (touch_valid && touch_set == choose_set && touch_path[n]) begin
        current_bits[n] = touch_bits[n];
      end else begin
        current_bits[n] = stored_bits[n];
      end
    end
  end

  always_comb begin
    victim_way = '0;
    choose_path = '0;
    choose_bits = '0;
    for (int w = 0; w < WAYS; w++) begin
      if ((current_bits & path_of(w)) == (side_of(w) & path_of(w))) begin
        victim_way = 3'(w);
        choose_path = path_of(w);
        choose_bits = ~side_of(w);
      end
    end
  end

  // state update, only the bits on each path
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      for (int n = 0; n < NODES; n++) begin
        if (clear_valid && clear_set == 8'(s)) begin
          state[s][n] <= 1'b0;
        end else if (choose_valid && choose_set == 8'(s) && choose_path[n]) begin
          state[s][n] <= choose_bits[n];
        end else if (touch_valid && touch_set == 8'(s) && touch_path[n]) begin
          state[s][n] <= touch_bits[n];
        end
      end
    end
  end

endmodule
