module frc_bank #(
  parameter int WAYS = frc_pkg::WAYS
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lkp_valid,
  input  logic                lkp_raw,
  input  logic [7:0]          lkp_set,
  input  logic [103:0]        lkp_tuple,
  input  logic [2:0]          lkp_way,
  input  logic                lkp_kind,
  input  logic [1:0]          lkp_slice,

  output logic                rsp_valid,
  output logic                rsp_hit,
  output logic [55:0]         rsp_result,
  output logic [7:0]          rsp_class,
  output logic                rsp_ecc_corr,
  output logic                rsp_ecc_uncorr,

  input  logic                ins_valid,
  input  logic [1:0]          ins_op,
  input  logic [7:0]          ins_set,
  input  logic [2:0]          ins_way,
  input  logic [167:0]        ins_data,
  output logic                ins_ready,
  output logic                ins_wait,

  input  logic                clr_valid,
  input  logic [7:0]          clr_set,

  input  logic                bist_en,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [1:0]          bist_pattern,
  input  logic                bist_check,
  input  logic [1:0]          bist_expect,
  input  logic                bist_clear,
  output logic [2*WAYS-1:0]   bist_fail,

  input  logic                test_mode,
  input  logic                test_scan_en,
  input  logic [9:0]          test_scan_in,
  output logic [9:0]          test_scan_out
);

  // chains are stitched in layout
  assign test_scan_out = '0;

  // pin registers
  logic         reset_n_q;
  logic         lkp_valid_q;
  logic         lkp_raw_q;
  logic [7:0]   lkp_set_q;
  logic [103:0] lkp_tuple_q;
  logic [2:0]   lkp_way_q;
  logic         lkp_kind_q;
  logic [1:0]   lkp_slice_q;
  logic         ins_valid_q;
  logic [1:0]   ins_op_q;
  logic [7:0]   ins_set_q;
  logic [2:0]   ins_way_q;
  logic [167:0] ins_data_q;
  logic         clr_valid_q;
  logic [7:0]   clr_set_q;
  logic         bist_en_q;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic [1:0]   bist_pattern_q;
  logic         bist_check_q;
  logic [1:0]   bist_expect_q;
  logic         bist_clear_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lkp_valid_q <= 1'b0;
      ins_valid_q <= 1'b0;
      clr_valid_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      lkp_valid_q <= lkp_valid;
      ins_valid_q <= ins_valid;
      clr_valid_q <= clr_valid;
      bist_en_q <= bist_en;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    lkp_raw_q <= lkp_raw;
    lkp_set_q <= lkp_set;
    lkp_tuple_q <= lkp_tuple;
    lkp_way_q <= lkp_way;
    lkp_kind_q <= lkp_kind;
    lkp_slice_q <= lkp_slice;
    ins_op_q <= ins_op;
    ins_set_q <= ins_set;
    ins_way_q <= ins_way;
    ins_data_q <= ins_data;
    clr_set_q <= clr_set;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
    bist_expect_q <= bist_expect;
  end

  // reset and BIST both end the traffic
  logic traffic_clear;

  assign traffic_clear = !reset_n_q || bist_en_q;

  // SRAM access in cycle 2
  logic         lookup_request;
  logic         last_valid;
  logic [7:0]   last_set;
  logic         reuse;
  logic         sram_read;
  logic         clear_write;
  logic         drain;
  logic         head_valid;
  logic [7:0]   head_set;
  logic [2:0]   head_way;
  logic         head_write_tag;
  logic         head_write_result;
  logic [127:0] head_tag_word;
  logic [63:0]  head_result_word;
  logic [7:0]   sram_addr;
  logic         bist_read;

  assign lookup_request = lkp_valid_q && !traffic_clear;
  assign reuse = lookup_request && last_valid && lkp_set_q == last_set;
  assign sram_read = lookup_request && !reuse;
  assign clear_write = clr_valid_q && !bist_en_q;
  assign drain = head_valid && !sram_read && !clear_write && !traffic_clear
    && !(reuse && head_set == lkp_set_q);
  assign sram_addr = sram_read ? lkp_set_q : clear_write ? clr_set_q : head_set;
  assign bist_read = bist_en_q && bist_ce_q && !bist_we_q;

  // words of the last read stay valid until a write reaches that set
  always_ff @(posedge clk) begin
    if (traffic_clear || clear_write) begin
      last_valid <= 1'b0;
    end else if (sram_read) begin
      last_valid <= 1'b1;
    end else if (drain && head_set == last_set) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      last_set <= lkp_set_q;
    end
  end

  // lookup pipeline, cycles 3 and 4
  logic         read_done;
  logic         s3_valid;
  logic         s3_raw;
  logic [7:0]   s3_set;
  logic [103:0] s3_tuple;
  logic [2:0]   s3_way;
  logic         s3_kind;
  logic [1:0]   s3_slice;
  logic         s3_check;
  logic [1:0]   s3_expect;
  logic         s4_valid;
  logic         s4_raw;
  logic [7:0]   s4_set;
  logic [103:0] s4_tuple;
  logic [2:0]   s4_way;
  logic         s4_kind;
  logic [1:0]   s4_slice;
  logic         s4_check;
  logic [1:0]   s4_expect;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_done <= 1'b0;
      s3_check <= 1'b0;
      s4_check <= 1'b0;
    end else begin
      read_done <= sram_read || bist_read;
      s3_check <= bist_en_q && bist_check_q;
      s4_check <= s3_check;
    end
  end

  always_ff @(posedge clk) begin
    s3_expect <= bist_expect_q;
    s4_expect <= s3_expect;
  end

  always_ff @(posedge clk) begin
    if (traffic_clear) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= lookup_request;
      s4_valid <= s3_valid;
    end
  end

  logic s3_clk;
  logic s4_clk;

  frc_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (lookup_request),
    .test_enable(test_scan_en),
    .gated_clk  (s3_clk)
  );

  frc_clock_gate u_s4_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(test_scan_en),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_raw <= lkp_raw_q;
    s3_set <= lkp_set_q;
    s3_tuple <= lkp_tuple_q;
    s3_way <= lkp_way_q;
    s3_kind <= lkp_kind_q;
    s3_slice <= lkp_slice_q;
  end

  always_ff @(posedge s4_clk) begin
    s4_raw <= s3_raw;
    s4_set <= s3_set;
    s4_tuple <= s3_tuple;
    s4_way <= s3_way;
    s4_kind <= s3_kind;
    s4_slice <= s3_slice;
  end

  // SRAMs, capture registers and tag check of each way
  logic [127:0]            bist_word;
  logic [WAYS-1:0][127:0]  tag_capture;
  logic [WAYS-1:0][63:0]   result_capture;
  logic                    check_enable;
  logic                    compare_enable;
  logic [WAYS-1:0][7:0]    tag_syndrome;
  logic [WAYS-1:0][7:0]    result_syndrome;
  logic [WAYS-1:0][104:0]  difference;
  logic [WAYS-1:0][7:0]    flow_class;
  logic [WAYS-1:0][6:0]    zero_bits;
  logic [WAYS-1:0][55:0]   result_data;
  logic [WAYS-1:0]         match;
  logic [WAYS-1:0]         corrected;
  logic [WAYS-1:0]         damaged;
  logic [WAYS-1:0][7:0]    match_tag_syndrome;
  logic [WAYS-1:0][7:0]    match_result_syndrome;
  logic [WAYS-1:0][7:0]    match_class;
  logic [WAYS-1:0][55:0]   match_result_data;
  logic                    s5_valid;
  logic                    s5_raw;

  assign bist_word = frc_pkg::pattern_word(bist_pattern_q);
  assign check_enable = s4_valid && !s4_raw;
  assign compare_enable = s5_valid && !s5_raw;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic         tag_ce;
    logic         result_ce;
    logic [127:0] tag_rdata;
    logic [63:0]  result_rdata;
    logic         tag_capture_clk;
    logic         result_capture_clk;
    logic [127:0] tag_word;
    logic [63:0]  result_word;

    assign tag_ce = sram_read || clear_write || (drain && head_write_tag && head_way == 3'(w));
    assign result_ce = sram_read || clear_write || (drain && head_write_result && head_way == 3'(w));

    frc_sram #(.WORDS(256), .BITS(128)) u_tag_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .test_scan_en(test_scan_en),
      .ce          (tag_ce),
      .we          (!sram_read),
      .addr        (sram_addr),
      .wdata       (clear_write ? 128'd0 : head_tag_word),
      .rdata       (tag_rdata),
      .bist_en     (bist_en_q),
      .bist_ce     (bist_ce_q),
      .bist_we     (bist_we_q),
      .bist_addr   (bist_addr_q),
      .bist_wdata  (bist_word)
    );

    frc_sram #(.WORDS(256), .BITS(64)) u_result_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .test_scan_en(test_scan_en),
      .ce          (result_ce),
      .we          (!sram_read),
      .addr        (sram_addr),
      .wdata       (clear_write ? 64'd0 : head_result_word),
      .rdata       (result_rdata),
      .bist_en     (bist_en_q),
      .bist_ce     (bist_ce_q),
      .bist_we     (bist_we_q),
      .bist_addr   (bist_addr_q),
      .bist_wdata  (bist_word[63:0])
    );

    // read data goes straight into these flops
    frc_clock_gate u_tag_capture_gate (
      .clk        (clk),
      .enable     (read_done),
      .test_enable(test_scan_en),
      .gated_clk  (tag_capture_clk)
    );

    frc_clock_gate u_result_capture_gate (
      .clk        (clk),
      .enable     (read_done),
      .test_enable(test_scan_en),
      .gated_clk  (result_capture_clk)
    );

    always_ff @(posedge tag_capture_clk) begin
      tag_word <= tag_rdata;
    end

    always_ff @(posedge result_capture_clk) begin
      result_word <= result_rdata;
    end

    assign tag_capture[w] = tag_word;
    assign result_capture[w] = result_word;

    frc_bank_tag_check u_check (
      .clk                  (clk),
      .test_scan_en         (test_scan_en),
      .check_enable         (check_enable),
      .tag_word             (tag_capture[w]),
      .result_word          (result_capture[w]),
      .tuple                (s4_tuple),
      .tag_syndrome         (tag_syndrome[w]),
      .result_syndrome      (result_syndrome[w]),
      .difference           (difference[w]),
      .flow_class           (flow_class[w]),
      .zero_bits            (zero_bits[w]),
      .result_data          (result_data[w]),
      .compare_enable       (compare_enable),
      .match                (match[w]),
      .corrected            (corrected[w]),
      .damaged              (damaged[w]),
      .match_tag_syndrome   (match_tag_syndrome[w]),
      .match_result_syndrome(match_result_syndrome[w]),
      .match_class          (match_class[w]),
      .match_result_data    (match_result_data[w])
    );
  end

  // BIST compare at the capture registers
  frc_bank_bist #(.WAYS(WAYS)) u_bist (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .check       (s4_check),
    .expected    (s4_expect),
    .tag_words   (tag_capture),
    .result_words(result_capture),
    .fail_clear  (bist_clear_q),
    .fail        (bist_fail)
  );

  // cycle 5
  logic [7:0]   s5_set;
  logic [103:0] s5_tuple;
  logic [55:0]  s5_raw_data;
  logic [127:0] raw_word;
  logic [55:0]  raw_slice;
  logic         s5_clk;
  logic         raw_clk;

  always_ff @(posedge clk) begin
    if (traffic_clear) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  frc_clock_gate u_s5_gate (
    .clk        (clk),
    .enable     (s4_valid),
    .test_enable(test_scan_en),
    .gated_clk  (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_raw <= s4_raw;
    s5_set <= s4_set;
    s5_tuple <= s4_tuple;
  end

  always_comb begin
    raw_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (s4_way == 3'(w)) begin
        raw_word = s4_kind ? {64'd0, result_capture[w]} : tag_capture[w];
      end
    end
    case (s4_slice)
      2'd0: raw_slice = raw_word[55:0];
      2'd1: raw_slice = raw_word[111:56];
      default: raw_slice = {40'd0, raw_word[127:112]};
    endcase
  end

  frc_clock_gate u_raw_gate (
    .clk        (clk),
    .enable     (s4_valid && s4_raw),
    .test_enable(test_scan_en),
    .gated_clk  (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    s5_raw_data <= raw_slice;
  end

  // insert queue search, cycle 6
  logic         search_hit;
  logic [2:0]   search_way;
  logic [55:0]  search_result;
  logic [7:0]   search_class;
  logic         search_same_set;
  logic         s6_valid;
  logic         s6_raw;
  logic [7:0]   s6_set;
  logic         s6_from_queue;
  logic         s6_hit;
  logic [2:0]   s6_hit_way;
  logic [WAYS-1:0] s6_match;
  logic         s6_ecc_corr;
  logic         s6_ecc_uncorr;
  logic         s6_same_set;
  logic [2:0]   match_way;
  logic [55:0]  s6_direct_result;
  logic [7:0]   s6_direct_class;
  logic         s6_clk;

  always_ff @(posedge clk) begin
    if (traffic_clear) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  frc_clock_gate u_s6_gate (
    .clk        (clk),
    .enable     (s5_valid),
    .test_enable(test_scan_en),
    .gated_clk  (s6_clk)
  );

  always_comb begin
    match_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (match[w]) begin
        match_way |= 3'(w);
      end
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_raw <= s5_raw;
    s6_set <= s5_set;
    s6_from_queue <= !s5_raw && search_hit;
    s6_hit <= !s5_raw && (search_hit || |match);
    s6_hit_way <= search_hit ? search_way : match_way;
    s6_match <= match;
    s6_ecc_corr <= |corrected;
    s6_ecc_uncorr <= |damaged;
    s6_same_set <= search_same_set;
    s6_direct_result <= s5_raw ? s5_raw_data : search_result;
    s6_direct_class <= s5_raw ? 8'd0 : search_class;
  end

`ifndef SYNTHESIS
  // checks start at the bank's first registered reset, since its inputs are
  // arbitrary before the top's reset pipeline has loaded
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      checking <= 1'b1;
    end
  end

  // a set never holds one tuple in two valid ways
  always_ff @(posedge clk) begin
    if (checking && rst_n && reset_n_q && s6_valid && !s6_raw) begin
      assert ((s6_match & (s6_match - WAYS'(1))) == '0);
    end
  end
`endif

  // ECC write of the first damaged way
  logic         repair_valid;
  logic [7:0]   repair_set;
  logic [2:0]   repair_way;
  logic [127:0] repair_tag_word;
  logic [63:0]  repair_result_word;

  frc_bank_repair #(.WAYS(WAYS)) u_repair (
    .clk               (clk),
    .test_scan_en      (test_scan_en),
    .clear             (traffic_clear),
    .check_valid       (compare_enable),
    .set               (s5_set),
    .tuple             (s5_tuple),
    .tag_syndrome      (tag_syndrome),
    .result_syndrome   (result_syndrome),
    .difference        (difference),
    .flow_class        (flow_class),
    .zero_bits         (zero_bits),
    .result_data       (result_data),
    .repair_valid      (repair_valid),
    .repair_set        (repair_set),
    .repair_way        (repair_way),
    .repair_tag_word   (repair_tag_word),
    .repair_result_word(repair_result_word)
  );

  // cycle 7: pseudo-LRU touch and response
  frc_bank_select #(.WAYS(WAYS)) u_select (
    .clk            (clk),
    .test_scan_en   (test_scan_en),
    .clear          (traffic_clear),
    .valid          (s6_valid),
    .raw            (s6_raw),
    .hit            (s6_hit),
    .from_queue     (s6_from_queue),
    .direct_result  (s6_direct_result),
    .direct_class   (s6_direct_class),
    .ecc_corr       (s6_ecc_corr),
    .ecc_uncorr     (s6_ecc_uncorr),
    .match          (s6_match),
    .tag_syndrome   (match_tag_syndrome),
    .result_syndrome(match_result_syndrome),
    .flow_class     (match_class),
    .result_data    (match_result_data),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_result     (rsp_result),
    .rsp_class      (rsp_class),
    .rsp_ecc_corr   (rsp_ecc_corr),
    .rsp_ecc_uncorr (rsp_ecc_uncorr)
  );

  // insert encoding and victim choice
  logic         insert_valid;
  logic         insert_new;
  logic [2:0]   victim_way;
  logic [119:0] insert_tag_data;
  logic [7:0]   insert_tag_check;
  logic [7:0]   insert_result_check;
  logic [2:0]   insert_way;
  logic         insert_write_tag;
  logic         insert_write_result;
  logic [127:0] insert_tag_word;
  logic [63:0]  insert_result_word;

  assign insert_valid = ins_valid_q && !traffic_clear && ins_op_q != 2'd3;
  assign insert_new = insert_valid && ins_op_q == frc_pkg::INS_INSERT;
  assign insert_tag_data = {ins_data_q[167:64], 1'b1, ins_data_q[63:56], 7'd0};

  frc_secded_encode #(.DATA_BITS(120)) u_insert_tag_encode (
    .data (insert_tag_data),
    .check(insert_tag_check)
  );

  frc_secded_encode #(.DATA_BITS(56)) u_insert_result_encode (
    .data (ins_data_q[55:0]),
    .check(insert_result_check)
  );

  always_comb begin
    case (ins_op_q)
      frc_pkg::INS_INSERT: begin
        insert_way = victim_way;
        insert_write_tag = 1'b1;
        insert_write_result = 1'b1;
        insert_tag_word = {insert_tag_data, insert_tag_check};
        insert_result_word = {ins_data_q[55:0], insert_result_check};
      end
      frc_pkg::INS_RAW_TAG: begin
        insert_way = ins_way_q;
        insert_write_tag = 1'b1;
        insert_write_result = 1'b0;
        insert_tag_word = ins_data_q[127:0];
        insert_result_word = ins_data_q[63:0];
      end
      default: begin
        insert_way = ins_way_q;
        insert_write_tag = 1'b0;
        insert_write_result = 1'b1;
        insert_tag_word = ins_data_q[127:0];
        insert_result_word = ins_data_q[63:0];
      end
    endcase
  end

  frc_bank_lru #(.WAYS(WAYS)) u_lru (
    .clk         (clk),
    .touch_valid (s6_valid && s6_hit),
    .touch_set   (s6_set),
    .touch_way   (s6_hit_way),
    .choose_valid(insert_new),
    .choose_set  (ins_set_q),
    .victim_way  (victim_way),
    .clear_valid (clear_write),
    .clear_set   (clr_set_q)
  );

  // insert queue
  logic ins_ready_previous;

  frc_bank_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_scan_en       (test_scan_en),
    .clear              (traffic_clear),
    .insert_valid       (insert_valid),
    .insert_set         (ins_set_q),
    .insert_way         (insert_way),
    .insert_write_tag   (insert_write_tag),
    .insert_write_result(insert_write_result),
    .insert_searchable  (insert_new),
    .insert_tag_word    (insert_tag_word),
    .insert_result_word (insert_result_word),
    .repair_valid       (repair_valid && !s6_same_set),
    .repair_set         (repair_set),
    .repair_way         (repair_way),
    .repair_tag_word    (repair_tag_word),
    .repair_result_word (repair_result_word),
    .drain              (drain),
    .head_valid         (head_valid),
    .head_set           (head_set),
    .head_way           (head_way),
    .head_write_tag     (head_write_tag),
    .head_write_result  (head_write_result),
    .head_tag_word      (head_tag_word),
    .head_result_word   (head_result_word),
    .search_set         (s5_set),
    .search_tuple       (s5_tuple),
    .search_hit         (search_hit),
    .search_way         (search_way),
    .search_result      (search_result),
    .search_class       (search_class),
    .search_same_set    (search_same_set),
    .ins_ready          (ins_ready),
    .ins_ready_previous (ins_ready_previous),
    .ins_wait           (ins_wait)
  );

`ifndef SYNTHESIS
  // the top raises ins_valid only in the cycle after one with ins_ready high
  always_ff @(posedge clk) begin
    if (checking && rst_n && reset_n_q && ins_valid) begin
      assert (ins_ready_previous);
    end
  end
`endif

endmodule
