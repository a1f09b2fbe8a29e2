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
  output logic         ev_duplicate,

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
  input  logic         lookup_grant,
  input  logic         lookup_done,
  input  logic [7:0]   lookup_status,

  input  logic         closing_full,
  output logic [7:0]   closing_index,
  input  logic         closing_hit,
  input  logic         closing_duplicate,
  input  logic         free_valid,
  input  logic [7:0]   free_index,
  input  logic [23:0]  free_handle,
  output logic         closing_allocate,
  output logic [55:0]  closing_result,
  output logic [7:0]   closing_class,
  output logic [7:0]   closing_status,
  output logic [7:0]   closing_head,
  output logic [7:0]   closing_tail,
  output logic [23:0]  closing_handle,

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

  // stage 1: result register, hash, and the pending-table and filter reads
  logic         s1_valid;
  logic         s1_first;
  logic         s1_issued;
  logic         s1_in_flight;
  logic         s1_filter_issued;
  logic         s1_filter_done;
  logic [7:0]   s1_status;
  logic         s1_looked;
  logic         s1_match;
  logic [7:0]   s1_head;
  logic [7:0]   s1_tail;
  logic [103:0] s1_tuple;
  logic [55:0]  s1_result;
  logic [7:0]   s1_class;
  logic [23:0]  s1_handle;
  logic [31:0]  s1_crc;
  logic         s1_node_issued;
  logic         s1_node_done;
  logic         s1_handle_ok;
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
  logic [17:0] s1_hash_now;
  logic [7:0]  s1_index;

  always_ff @(posedge clk) begin
    s1_hashed <= !res_take && s1_valid;
    if (!s1_hashed) begin
      s1_hash <= s1_crc[17:0];
    end
  end

  assign s1_hash_now = s1_hashed ? s1_hash : s1_crc[17:0];
  assign s1_index = s1_hash_now[17:10];
  assign pending_request = s1_valid && !s1_issued;
  assign pending_index = s1_index;
  assign lookup_start = s1_first;
  assign lookup_tuple = s1_tuple;

  // Stage 1 hands over to a free stage 2 as soon as its pending-table read is granted, so that it can take the next
  // result while the word is on its way. The stage 2 data registers load on the request alone, which keeps the late
  // hit of the miss read off their clock gate; a load without a handoff only copies stage 1 into a free stage 2.
  logic s2_valid;
  logic s2_searching;
  logic s2_waiting;
  logic s2_filter_done;
  logic s2_free;
  logic search_in_s1;
  logic search_match;
  logic handoff;
  logic handoff_data;
  logic read_granted;
  logic filter_issued;

  assign filter_issued = s1_filter_issued || lookup_grant;
  assign read_granted = s1_looked || s1_in_flight || search_in_s1 || pending_request && pending_grant;
  assign handoff = s1_valid && read_granted && filter_issued && s2_free;
  assign handoff_data = s1_valid && (s1_looked || s1_in_flight || search_in_s1 || pending_request) && filter_issued
                        && s2_free;

  // Filter verdicts return in the order of the lookups. A result that leaves stage 2 untracked before its verdict
  // is back leaves it owed, and owed verdicts are dropped before any goes to stage 2 or stage 1.
  logic       done_for_s1;
  logic       done_for_s2;
  logic       done_owed;
  logic       owe;
  logic [2:0] owed;

  assign done_owed = lookup_done && owed != 3'd0;
  assign done_for_s2 = lookup_done && !done_owed && s2_valid && !s2_filter_done;
  assign done_for_s1 = lookup_done && !done_owed && !done_for_s2;

  // a word captured while stage 1 still holds the result is searched here
  assign search_in_s1 = s1_valid && read_is_result && !s2_searching;
  assign search_match = read_entry_valid && read_word[127:24] == s1_tuple;

  // Stage 1 reads the head node itself once it holds its word, so that stage 2 can decide in its first cycle. Each
  // node read belongs to the stage that issued it, and one of stage 1 moves with the result at the handoff.
  logic       s1_node_request;
  logic       s2_node_request;
  logic       s1_node_grant;
  logic       s2_node_grant;
  logic [7:0] s1_head_now;
  logic       read1_s1;
  logic       read1_s2;
  logic       read2_s1;
  logic       read2_s2;
  logic       s1_handle_now;

  assign s1_node_request = s1_valid && !s1_node_issued && (search_in_s1 || s1_looked && s1_match);
  assign s1_head_now = search_in_s1 ? read_word[23:16] : s1_head;
  assign s1_node_grant = node_grant && !s2_node_request;
  assign s2_node_grant = node_grant && s2_node_request;
  assign s1_handle_now = node_word[31:8] == s1_handle;

  always_ff @(posedge clk) begin
    if (clear) begin
      read1_s1 <= 1'b0;
      read1_s2 <= 1'b0;
      read2_s1 <= 1'b0;
      read2_s2 <= 1'b0;
    end else begin
      read1_s1 <= s1_node_grant && !handoff;
      read1_s2 <= s2_node_grant && !handoff || s1_node_grant && handoff;
      read2_s1 <= read1_s1 && !handoff;
      read2_s2 <= read1_s2 && !handoff || read1_s1 && handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_issued <= 1'b0;
      s1_in_flight <= 1'b0;
      s1_filter_issued <= 1'b0;
      s1_filter_done <= 1'b0;
      s1_looked <= 1'b0;
    end else begin
      s1_first <= res_take;
      s1_in_flight <= pending_request && pending_grant;
      if (res_take) begin
        s1_valid <= 1'b1;
        s1_issued <= 1'b0;
        s1_filter_issued <= 1'b0;
        s1_filter_done <= 1'b0;
        s1_looked <= 1'b0;
        s1_node_issued <= 1'b0;
        s1_node_done <= 1'b0;
      end else if (handoff) begin
        s1_valid <= 1'b0;
      end else begin
        if (s1_node_grant) begin
          s1_node_issued <= 1'b1;
        end
        if (read2_s1) begin
          s1_node_done <= 1'b1;
        end
        if (pending_request && pending_grant) begin
          s1_issued <= 1'b1;
        end
        if (lookup_grant) begin
          s1_filter_issued <= 1'b1;
        end
        if (done_for_s1) begin
          s1_filter_done <= 1'b1;
        end
        if (search_in_s1) begin
          s1_looked <= 1'b1;
        end
      end
    end
    if (done_for_s1) begin
      s1_status <= lookup_status;
    end
    if (read2_s1) begin
      s1_handle_ok <= s1_handle_now;
    end
    if (search_in_s1) begin
      s1_match <= search_match;
      s1_head <= read_word[23:16];
    end
    if (park_valid && park_index == s1_index) begin
      s1_tail <= park_node;
    end else if (search_in_s1) begin
      s1_tail <= read_word[15:8];
    end
  end

  // A flow that leaves the closing table after the search leaves a stale match, so the result stays untracked. It
  // is a duplicate when the flow's first handle is its own.
  logic s1_left;
  logic s1_repeat;
  logic leave_s1;

  assign leave_s1 = free_valid && s1_hashed && (s1_looked || search_in_s1) && free_index == s1_hash[17:10];

  always_ff @(posedge clk) begin
    if (res_take) begin
      s1_left <= 1'b0;
      s1_repeat <= 1'b0;
    end else if (leave_s1) begin
      s1_left <= 1'b1;
      s1_repeat <= s1_repeat || free_handle == s1_handle;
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

  // stage 2: search of the captured word, head-node read, then insert or rejection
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
  logic         s2_node_issued;
  logic         s2_node_done;
  logic         s2_handle_ok;
  logic [7:0]   s2_status;
  logic         s2_left;
  logic         s2_repeat;
  logic         leave_s2;
  logic         s2_clk;

  frc_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (handoff_data),
    .test_enable(test_scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tuple <= s1_tuple;
    s2_result <= s1_result;
    s2_class <= s1_class;
    s2_handle <= s1_handle;
    s2_bank <= s1_hash_now[1:0];
    s2_set <= s1_hash_now[9:2];
    s2_index <= s1_index;
  end

  // the head comes from the word searched in this cycle or from stage 1
  logic [7:0] head_now;
  logic       match_now;

  assign head_now = s2_searching ? read_word[23:16] : s2_head;
  assign match_now = s2_searching ? read_entry_valid && read_word[127:24] == s2_tuple : s2_match;

  // the head node is read while the match is still being decided
  assign s2_node_request = s2_valid && !s2_node_issued && (s2_searching || s2_match);
  assign node_request = s2_node_request || s1_node_request;
  assign node_address = s2_node_request ? head_now : s1_head_now;

  // decision
  logic       node_now;
  logic       handle_ok;
  logic       filter_ready;
  logic [7:0] filter_status;
  logic       ready_to_decide;
  logic       tracked;
  logic       duplicate;
  logic       pass;
  logic       send_alone;
  logic       s2_done;

  assign node_now = read2_s2 && s2_valid;
  assign handle_ok = node_now ? node_word[31:8] == s2_handle : s2_handle_ok;
  assign filter_ready = s2_filter_done || done_for_s2;
  assign filter_status = done_for_s2 ? lookup_status : s2_status;
  assign ready_to_decide = s2_valid && !s2_waiting && !s2_searching
                           && (!s2_match || ((node_now || s2_node_done) && filter_ready));
  assign tracked = s2_match && handle_ok && !closing_hit && !s2_left;
  assign duplicate = s2_match && (closing_duplicate || s2_repeat);
  assign pass = filter_status == STATUS_CACHED;
  assign send_alone = ready_to_decide && !tracked;
  assign insert_load = ready_to_decide && tracked && pass && ins_ready[s2_bank] && !closing_full;
  assign closing_allocate = insert_load || (ready_to_decide && tracked && !pass && !closing_full);
  assign s2_done = closing_allocate || (send_alone && untracked_taken);
  assign s2_free = !s2_valid || s2_done;
  assign owe = s2_done && !filter_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      owed <= 3'd0;
    end else if (owe && !done_owed) begin
      owed <= owed + 3'd1;
    end else if (done_owed && !owe) begin
      owed <= owed - 3'd1;
    end
  end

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
  assign closing_head = s2_head;
  assign closing_tail = s2_tail;
  assign closing_handle = s2_handle;
  assign leave_s2 = free_valid && s2_valid && !s2_waiting && free_index == s2_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      s2_searching <= 1'b0;
      s2_waiting <= 1'b0;
      ev_insert <= 1'b0;
      ev_reject <= 1'b0;
      ev_duplicate <= 1'b0;
    end else begin
      if (handoff) begin
        s2_valid <= 1'b1;
      end else if (s2_done) begin
        s2_valid <= 1'b0;
      end
      s2_waiting <= handoff && !s1_looked && !s1_in_flight && !search_in_s1;
      s2_searching <= handoff && !s1_looked && s1_in_flight || s2_waiting;
      ev_insert <= insert_load;
      ev_reject <= closing_allocate && !insert_load;
      ev_duplicate <= send_alone && untracked_taken && duplicate;
    end

    if (handoff) begin
      s2_node_issued <= s1_node_issued || s1_node_grant;
      s2_node_done <= s1_node_done || read2_s1;
      s2_filter_done <= s1_filter_done || done_for_s1;
    end else begin
      if (s2_node_grant) begin
        s2_node_issued <= 1'b1;
      end
      if (node_now) begin
        s2_node_done <= 1'b1;
      end
      if (done_for_s2) begin
        s2_filter_done <= 1'b1;
      end
    end

    if (handoff) begin
      s2_status <= done_for_s1 ? lookup_status : s1_status;
    end else if (done_for_s2) begin
      s2_status <= lookup_status;
    end

    if (handoff) begin
      s2_match <= search_in_s1 ? search_match : s1_looked && s1_match;
      s2_head <= s1_head_now;
    end else if (s2_searching) begin
      s2_match <= match_now;
      s2_head <= head_now;
    end

    if (handoff) begin
      s2_handle_ok <= read2_s1 ? s1_handle_now : s1_handle_ok;
    end else if (node_now) begin
      s2_handle_ok <= handle_ok;
    end

    if (handoff) begin
      s2_left <= s1_left || leave_s1;
      s2_repeat <= s1_repeat || leave_s1 && free_handle == s1_handle;
    end else if (leave_s2) begin
      s2_left <= 1'b1;
      s2_repeat <= s2_repeat || free_handle == s2_handle;
    end

    // a packet parked after the search moves the tail
    if (park_valid && park_index == (handoff ? s1_index : s2_index)) begin
      s2_tail <= park_node;
    end else if (handoff) begin
      s2_tail <= search_in_s1 ? read_word[15:8] : s1_tail;
    end else if (s2_searching) begin
      s2_tail <= read_word[15:8];
    end
  end

  // checks, from the first reset on
`ifndef SYNTHESIS
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !clear) begin
      assert (!(res_take && s1_valid && !handoff));
      assert (!(read_is_result && !s1_valid && !s2_searching));
      assert (!(s2_searching && !read_is_result));
      assert (!((read1_s1 || read2_s1) && !s1_valid));
      assert (!(s2_node_done && s2_node_request));
      assert (!(s2_waiting && (s2_node_request || read_is_result)));
      assert (!(handoff && !handoff_data));
      assert (!(owe && !done_owed && owed == 3'd7));
    end
  end
`endif

endmodule
