module frc_front_bist
  import frc_pkg::*;
#(
  parameter int SRAMS = 8 * WAYS + 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_bist_en,
  output logic                   bist_active,

  // controller bus, taken by the miss handler
  output logic                   bist_en,
  output logic                   bist_ce,
  output logic                   bist_we,
  output logic [7:0]             bist_addr,
  output logic [1:0]             bist_pattern,
  output logic                   bist_check,
  output logic [1:0]             bist_expect,
  output logic                   bist_clear,

  // one more register for each pair of banks, pair 0 west and pair 1 east
  output logic [1:0]             pair_en,
  output logic [1:0]             pair_ce,
  output logic [1:0]             pair_we,
  output logic [1:0][7:0]        pair_addr,
  output logic [1:0][1:0]        pair_pattern,
  output logic [1:0]             pair_check,
  output logic [1:0][1:0]        pair_expect,
  output logic [1:0]             pair_clear,
  output logic                   bus_idle,

  input  logic [8*WAYS-1:0]      bank_fail,
  input  logic [4:0]             handler_fail,
  output logic [SRAMS-1:0]       bist_result,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // the last compare reaches the fail inputs about 8 cycles after its read
  // leaves the sequencer (bus, pair and bank pin registers, SRAM, capture,
  // compare, fail flag), so the drain allows twice that
  localparam int DRAIN_CYCLES = 16;
  localparam logic [3:0] LAST_STEP = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic [7:0] address;
  logic       phase;
  logic [4:0] drain_count;

  logic       step_read;
  logic       step_write;
  logic       step_down;
  logic [1:0] read_pattern;
  logic [1:0] write_pattern;
  logic       operation_write;
  logic       last_address;
  logic       next_down;

  always_ff @(posedge clk) begin
    bist_active <= test_bist_en;
  end

  // march elements
  function automatic logic descending(input logic [3:0] march_step);
    return march_step == 4'd3 || march_step == 4'd4;
  endfunction

  always_comb begin
    step_read = 1'b1;
    step_write = 1'b1;
    read_pattern = PATTERN_ZEROS;
    write_pattern = PATTERN_ZEROS;
    case (step)
      4'd0: begin
        step_read = 1'b0;
      end
      4'd1, 4'd3: begin
        write_pattern = PATTERN_ONES;
      end
      4'd2, 4'd4: begin
        read_pattern = PATTERN_ONES;
      end
      4'd5: begin
        step_write = 1'b0;
      end
      4'd6: begin
        step_read = 1'b0;
        write_pattern = PATTERN_A;
      end
      4'd7: begin
        read_pattern = PATTERN_A;
        write_pattern = PATTERN_B;
      end
      default: begin
        step_write = 1'b0;
        read_pattern = PATTERN_B;
      end
    endcase
  end

  assign step_down = descending(step);
  assign next_down = descending(step + 4'd1);
  assign operation_write = !step_read || phase;
  assign last_address = step_down ? address == 8'd0 : address == 8'd255;

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n || !bist_active) begin
      state <= IDLE;
      step <= 4'd0;
      address <= 8'd0;
      phase <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= RUN;
        end
        RUN: begin
          if (step_read && step_write && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= step_down ? address - 8'd1 : address + 8'd1;
            end else if (step == LAST_STEP) begin
              state <= DRAIN;
            end else begin
              step <= step + 4'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // results, kept after test_bist_en falls
  always_ff @(posedge clk) begin
    if (!reset_n || bist_active && state == IDLE) begin
      bist_result <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (state == DRAIN && drain_count == 5'(DRAIN_CYCLES - 1)) begin
      bist_result <= {handler_fail, bank_fail};
      bist_done <= 1'b1;
      bist_fail <= |{handler_fail, bank_fail};
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_active;
      bist_ce <= bist_active && state == RUN;
      bist_we <= bist_active && state == RUN && operation_write;
      bist_check <= bist_active && state == RUN && !operation_write;
      bist_clear <= bist_active && state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_pattern <= write_pattern;
    bist_expect <= read_pattern;
  end

  // pair copies
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_en[pair] <= 1'b0;
        pair_ce[pair] <= 1'b0;
        pair_we[pair] <= 1'b0;
        pair_check[pair] <= 1'b0;
        pair_clear[pair] <= 1'b0;
      end else begin
        pair_en[pair] <= bist_en;
        pair_ce[pair] <= bist_ce;
        pair_we[pair] <= bist_we;
        pair_check[pair] <= bist_check;
        pair_clear[pair] <= bist_clear;
      end
    end

    always_ff @(posedge clk) begin
      pair_addr[pair] <= bist_addr;
      pair_pattern[pair] <= bist_pattern;
      pair_expect[pair] <= bist_expect;
    end
  end

  assign bus_idle = !bist_en && pair_en == 2'b00;

endmodule
