module frc_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic [159:0] hdr_data = 'x;
  logic         hdr_ready;
  logic         vrd_valid;
  logic [95:0]  vrd_data;
  logic         rel_valid;
  logic [95:0]  rel_data;
  logic         rel_ready = 1'b1;
  logic         mis_valid;
  logic [127:0] mis_data;
  logic         mis_ready = 1'b1;
  logic         res_valid = 1'b0;
  logic [191:0] res_data = 'x;
  logic         res_ready;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [49:0]  test_scan_in = '0;
  logic [49:0]  test_scan_out;
  logic         test_bist_en = 1'b0;
  logic         test_bist_done;
  logic         test_bist_fail;

  frc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .vrd_valid     (vrd_valid),
    .vrd_data      (vrd_data),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .mis_valid     (mis_valid),
    .mis_data      (mis_data),
    .mis_ready     (mis_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out),
    .test_bist_en  (test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // signals under check
  localparam int SIGNALS = 15;

  logic [0:SIGNALS-1] observed;

  assign observed = {
    hdr_ready, res_ready, vrd_valid, mis_valid, rel_valid, test_bist_done, test_bist_fail,
    dut.u_bank0.rsp_valid, dut.u_bank0.ins_ready, dut.u_bank1.rsp_valid, dut.u_bank1.ins_ready,
    dut.u_bank2.rsp_valid, dut.u_bank2.ins_ready, dut.u_bank3.rsp_valid, dut.u_bank3.ins_ready
  };

  string names[SIGNALS] = '{
    "hdr_ready", "res_ready", "vrd_valid", "mis_valid", "rel_valid", "test_bist_done", "test_bist_fail",
    "u_bank0.rsp_valid", "u_bank0.ins_ready", "u_bank1.rsp_valid", "u_bank1.ins_ready",
    "u_bank2.rsp_valid", "u_bank2.ins_ready", "u_bank3.rsp_valid", "u_bank3.ins_ready"
  };

  // Edge of reset from which each signal must be known. The ready flops take rst_n itself, the
  // other top outputs take the top's reset register one edge later, and each bank registers
  // that reset once more.
  int required_edge[SIGNALS] = '{1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3};

  // a valid, done or fail output must read 0 whenever it is known, since nothing is offered
  bit idle_low[SIGNALS] = '{0, 0, 1, 1, 1, 1, 1, 1, 0, 1, 0, 1, 0, 1, 0};

  int reset_cycles = 4;
  int walk_cycles = 256;
  int extra_cycles = 100;
  int last_edge;
  int edge_count = 0;
  int errors = 0;
  int last_unknown[SIGNALS];
  int hdr_ready_rise = 0;
  int res_ready_rise = 0;

  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    if (reset_cycles < 1) begin
      $fatal(1, "reset_cycles must be 1 or more");
    end
    last_edge = reset_cycles + walk_cycles + extra_cycles;
    foreach (last_unknown[i]) begin
      last_unknown[i] = 0;
    end
  end

  // release reset between edges, so that edge reset_cycles + 1 is the first to sample it high
  always @(negedge clk) begin
    if (edge_count == reset_cycles) begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // sample between edges, where every flop output has settled
  always @(negedge clk) begin
    if (edge_count >= 1) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(observed[i])) begin
          last_unknown[i] = edge_count;
          if (edge_count >= required_edge[i]) begin
            report_error($sformatf("%s is %b after edge %0d", names[i], observed[i], edge_count));
          end
        end else if (idle_low[i] && observed[i]) begin
          report_error($sformatf("%s is high after edge %0d with no traffic and no BIST", names[i], edge_count));
        end
      end

      if (edge_count <= reset_cycles + 1 && (hdr_ready === 1'b1 || res_ready === 1'b1)) begin
        report_error($sformatf("a ready output is high during reset, after edge %0d", edge_count));
      end
      if (hdr_ready === 1'b1 && hdr_ready_rise == 0) begin
        hdr_ready_rise = edge_count;
      end
      if (res_ready === 1'b1 && res_ready_rise == 0) begin
        res_ready_rise = edge_count;
      end

      if (edge_count == last_edge) begin
        finish_run();
      end
    end
  end

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // summary
  task automatic finish_run();
    $display("rst_n low at edges 1 to %0d, high from edge %0d, run to edge %0d",
             reset_cycles, reset_cycles + 1, last_edge);
    $display("%s  required from  known from", pad("signal", 20));
    for (int i = 0; i < SIGNALS; i++) begin
      $display("%s  %13d  %10d", pad(names[i], 20), required_edge[i], last_unknown[i] + 1);
    end
    $display("hdr_ready rose after edge %0d, res_ready after edge %0d", hdr_ready_rise, res_ready_rise);

    // the walk must have ended, or the run stopped short of the state it is meant to reach
    if (hdr_ready !== 1'b1 || res_ready !== 1'b1) begin
      report_error($sformatf("hdr_ready %b and res_ready %b are not both high after edge %0d",
                             hdr_ready, res_ready, edge_count));
    end else if (hdr_ready_rise <= reset_cycles + walk_cycles) begin
      report_error($sformatf("hdr_ready rose after edge %0d, before the walk could end", hdr_ready_rise));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
