module frc_miss_result_path
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         port_rst_n,
  input  logic         ports_open,
  input  logic         test_scan_en,

  input  logic         res_valid,
  input  logic [191:0] res_data,
  output logic         res_ready,
  output logic         ev_result,
  output logic         ev_insert,
  output logic         ev_reject,

  output logic         pending_request,
  output logic [7:0]   pending_index,
  input  logic         pending_grant,
  input  logic         read_is_result,
  input  logic [127:0] read_word,
  input  logic         read_entry_valid,

  input  logic         park_valid,
  input  logic [7:0]   park_index,
  input  logic [7:0]   park_node,

  output logic         node_request,
  output logic [7:0]   node_address,
  input  logic         node_grant,
  input  logic [31:0]  node_word,

  output logic         lookup_start,
  output logic [103:0] lookup_tuple,
  input  logic         lookup_done,
  input  logic [7:0]   lookup_status,

  input  logic         closing_full,
  output logic [7:0]   closing_index,
  input  logic         closing_hit,
  output logic         closing_allocate,
  output logic [55:0]  closing_result,
  output logic [7:0]   closing_class,
  output logic [7:0]   closing_status,
  output logic [23:0]  closing_handle,
  output logic [7:0]   closing_head,
  output logic [7:0]   closing_next,
  output logic [7:0]   closing_tail,

  input  logic         insert_free,
  input  logic [3:0]   ins_ready,
  output logic         insert_load,
  output logic [1:0]   insert_bank,
  output logic [7:0]   insert_set,
  output logic [167:0] insert_data,
  output logic         insert_pending,

  output logic         untracked_valid,
  output logic [95:0]  untracked_packet,
  input  logic         untracked_taken
);

  // stage 1: result register, hash and pending-table read
  logic         s1_valid;
  logic         s1_issued;
  logic         s1_looked;
  logic [103:0] s1_tuple;
  logic [55:0]  s1_result;
  logic [7:0]   s1_class;
  logic [23:0]  s1_handle;
  logic         s1_match;
  logic [7:0]   s1_head;
  logic [7:0]   s1_tail;
  logic [31:0]  s1_crc;
  logic         res_take;
  logic         res_clk;

  assign res_take = res_valid && res_ready;

  frc_clock_gate u_res_gate (
    .clk        (clk),
    .enable     (res_take),
    .test_enable(test_scan_en),
    .gated_clk  (res_clk)
  );

  always_ff @(posedge res_clk) begin
    s1_tuple <= res_data[191:88];
    s1_result <= res_data[87:32];
    s1_class <= res_data[31:24];
    s1_handle <= res_data[23:0];
  end

  frc_crc32 u_crc (
    .tuple(s1_tuple),
    .crc  (s1_crc)
  );

  // the hash goes straight to the pending-table address in the first cycle, and is registered for the rest
  logic        s1_hashed;
  logic [17:0] s1_hash;
  logic [7:0]  s1_index;

  always_ff @(posedge clk) begin
    s1_hashed <= !res_take && s1_valid;
    if (!s1_hashed) begin
      s1_hash <= s1_crc[17:0];
    end
  end

  assign s1_index = s1_hash[17:10];
  assign pending_request = s1_valid && !s1_issued;
  assign pending_index = s1_hashed ? s1_index : s1_crc[17:10];

  // the search result of this cycle, or the one kept while stage 2 was busy
  logic       search_now;
  logic       search_match;
  logic [7:0] search_head;
  logic [7:0] search_tail;
  logic       handoff;
  logic       s2_free;

  assign search_now = s1_valid && read_is_result;
  assign search_match = s1_looked ? s1_match : read_entry_valid && read_word[127:24] == s1_tuple;
  assign search_head = s1_looked ? s1_head : read_word[23:16];
  assign search_tail = s1_looked ? s1_tail : read_word[15:8];
  assign handoff = (search_now || s1_looked) && s2_free;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_issued <= 1'b0;
      s1_looked <= 1'b0;
    end else if (res_take) begin
      s1_valid <= 1'b1;
      s1_issued <= 1'b0;
      s1_looked <= 1'b0;
    end else if (handoff) begin
      s1_valid <= 1'b0;
      s1_looked <= 1'b0;
    end else begin
      if (pending_request && pending_grant) begin
        s1_issued <= 1'b1;
      end
      if (search_now) begin
        s1_looked <= 1'b1;
      end
    end
    if (search_now && !s1_looked) begin
      s1_match <= search_match;
      s1_head <= search_head;
    end
    if (park_valid && park_index == s1_index) begin
      s1_tail <= park_node;
    end else if (search_now && !s1_looked) begin
      s1_tail <= search_tail;
    end
  end

  // the flop is cleared from the port reset itself so that no transfer meets a reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || clear) begin
      res_ready <= 1'b0;
      ev_result <= 1'b0;
    end else begin
      res_ready <= ports_open && !closing_full && !res_take && (!s1_valid || handoff);
      ev_result <= res_take;
    end
  end

  // stage 2: head node read, filters, insert or rejection
  logic         s2_valid;
  logic         s2_first;
  logic [103:0] s2_tuple;
  logic [55:0]  s2_result;
  logic [7:0]   s2_class;
  logic [23:0]  s2_handle;
  logic [1:0]   s2_bank;
  logic [7:0]   s2_set;
  logic [7:0]   s2_index;
  logic         s2_match;
  logic [7:0]   s2_head;
  logic [7:0]   s2_tail;
  logic [7:0]   s2_next;
  logic         s2_node_issued;
  logic         s2_node_d1;
  logic         s2_node_d2;
  logic         s2_node_done;
  logic         s2_handle_ok;
  logic         s2_filter_done;
  logic [7:0]   s2_status;
  logic         s2_clk;

  frc_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (handoff),
    .test_enable(test_scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tuple <= s1_tuple;
    s2_result <= s1_result;
    s2_class <= s1_class;
    s2_handle <= s1_handle;
    s2_bank <= s1_hash[1:0];
    s2_set <= s1_hash[9:2];
    s2_index <= s1_index;
    s2_head <= search_head;
  end

  // decision
  logic ready_to_decide;
  logic tracked;
  logic pass;
  logic send_alone;
  logic s2_done;

  // the filter verdict is used in the cycle that it arrives
  logic       filter_ready;
  logic [7:0] filter_status;

  assign filter_ready = s2_filter_done || lookup_done;
  assign filter_status = lookup_done ? lookup_status : s2_status;
  assign ready_to_decide = s2_valid && (!s2_match || (s2_node_done && filter_ready));
  assign tracked = s2_match && s2_handle_ok && !closing_hit;
  assign pass = filter_status == STATUS_CACHED;
  assign send_alone = ready_to_decide && !tracked;
  assign insert_load = ready_to_decide && tracked && pass && insert_free && ins_ready[s2_bank] && !closing_full;
  assign closing_allocate = insert_load || (ready_to_decide && tracked && !pass && !closing_full);
  assign s2_done = closing_allocate || (send_alone && untracked_taken);
  assign s2_free = !s2_valid || s2_done;

  assign untracked_valid = send_alone;
  assign untracked_packet = {s2_handle, s2_result, s2_class, STATUS_UNTRACKED};
  assign insert_bank = s2_bank;
  assign insert_set = s2_set;
  assign insert_data = {s2_tuple, s2_class, s2_result};
  assign insert_pending = ready_to_decide && s2_match;

  assign closing_index = s2_index;
  assign closing_result = s2_result;
  assign closing_class = s2_class;
  assign closing_status = filter_status;
  assign closing_handle = s2_handle;
  assign closing_head = s2_head;
  assign closing_next = s2_next;
  assign closing_tail = s2_tail;

  assign node_request = s2_valid && s2_match && !s2_node_issued;
  assign node_address = s2_head;
  assign lookup_start = s2_first && s2_match;
  assign lookup_tuple = s2_tuple;

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_node_d1 <= 1'b0;
      s2_node_d2 <= 1'b0;
      ev_insert <= 1'b0;
      ev_reject <= 1'b0;
    end else begin
      if (handoff) begin
        s2_valid <= 1'b1;
      end else if (s2_done) begin
        s2_valid <= 1'b0;
      end
      s2_first <= handoff;
      s2_node_d1 <= node_request && node_grant;
      s2_node_d2 <= s2_node_d1;
      ev_insert <= insert_load;
      ev_reject <= closing_allocate && !insert_load;
    end

    if (handoff) begin
      s2_match <= search_match;
      s2_node_issued <= 1'b0;
      s2_node_done <= 1'b0;
      s2_handle_ok <= 1'b0;
      s2_filter_done <= 1'b0;
    end else begin
      if (node_request && node_grant) begin
        s2_node_issued <= 1'b1;
      end
      if (s2_node_d2) begin
        s2_node_done <= 1'b1;
        s2_handle_ok <= node_word[31:8] == s2_handle;
      end
      if (lookup_done) begin
        s2_filter_done <= 1'b1;
      end
    end
    if (lookup_done) begin
      s2_status <= lookup_status;
    end
    if (s2_node_d2) begin
      s2_next <= node_word[7:0];
    end

    if (park_valid && park_index == (handoff ? s1_index : s2_index)) begin
      s2_tail <= park_node;
    end else if (handoff) begin
      s2_tail <= s1_looked ? s1_tail : search_tail;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(res_take && s1_valid));
      assert (!(read_is_result && !s1_valid));
      assert (!(s2_node_d2 && !s2_valid));
    end
  end

endmodule
