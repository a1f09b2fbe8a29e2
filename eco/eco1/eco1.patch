--- a/rtl/frc_miss_filters.sv
+++ b/rtl/frc_miss_filters.sv
@@ -293,6 +293,8 @@
   // the port filters are decided at the read, because the tuple may change before the capture
   logic [15:0] source_port;
   logic [15:0] destination_port;
+  logic        source_name_resolution;
+  logic        destination_name_resolution;
   logic        dns_match;
   logic        deny_match;
   logic        dns_d1;
@@ -305,7 +307,12 @@
 
   assign source_port = lookup_tuple[39:24];
   assign destination_port = lookup_tuple[23:8];
-  assign dns_match = source_port == 16'd53 || destination_port == 16'd53;
+
+  // DNS, multicast DNS and LLMNR
+  assign source_name_resolution = source_port == 16'd53 || source_port == 16'd5353 || source_port == 16'd5355;
+  assign destination_name_resolution = destination_port == 16'd53 || destination_port == 16'd5353
+                                       || destination_port == 16'd5355;
+  assign dns_match = source_name_resolution || destination_name_resolution;
 
   always_comb begin
     deny_match = 1'b0;
--- a/designs/frc_slice.json
+++ b/designs/frc_slice.json
@@ -55,7 +55,7 @@
       "+test=collision,duplicate",
       "+test=hot_bank,queue_timing",
       "+test=ecc",
-      "+test=filters",
+      "+test=filters,name_resolution",
       "+test=config",
       "+test=drain",
       "+test=lru,lru_timing"
--- a/tb/frc_ref_model.sv
+++ b/tb/frc_ref_model.sv
@@ -909,8 +909,14 @@
       return 0;
     endfunction
 
+    // DNS, multicast DNS and LLMNR
+    function bit name_resolution_port(input logic [15:0] port);
+      return port inside {16'd53, 16'd5353, 16'd5355};
+    endfunction
+
     function logic [7:0] filter_status(input logic [103:0] tuple);
-      if (filter_ctrl[0] && (tuple_src_port(tuple) == 16'd53 || tuple_dst_port(tuple) == 16'd53)) begin
+      if (filter_ctrl[0] && (name_resolution_port(tuple_src_port(tuple)) ||
+                             name_resolution_port(tuple_dst_port(tuple)))) begin
         return STATUS_REJECT_DNS;
       end
       if (filter_ctrl[1] && deny_match(tuple)) begin
--- a/tb/frc_slice_tb.sv
+++ b/tb/frc_slice_tb.sv
@@ -127,6 +127,10 @@
   bit watch_refusals = 0;
   longint refusals[$];
 
+  // release status by handle, recorded while a run watches them
+  bit watch_releases = 0;
+  logic [7:0] release_status[int unsigned];
+
   // settings that every run starts from
   task automatic restore_defaults();
     watchdog_cycles = 60000;
@@ -203,10 +207,13 @@
         tuple[83:72] = tuple[83:72] ^ set_adjust[crc[9:0] ^ {8'(set), 2'(bank)}];
         crc = tuple_crc(tuple);
       end
+      // a random port can land on 5353 or 5355, whose flows the DNS filter rejects, so such a tuple is drawn again
       if ((bank < 0 || crc_bank(crc) == bank) && (set < 0 || crc_set(crc) == set) &&
           (index < 0 || crc_index(crc) == index) && !model.known_crc(crc) &&
           (index >= 0 || !idle_index || !model.index_busy(crc_index(crc), cycle)) &&
-          (dst_port != 0 || src_port != 0 || !model.deny_match(tuple))) begin
+          (dst_port != 0 || src_port != 0 || !model.deny_match(tuple)) &&
+          (src_port != 0 || !model.name_resolution_port(tuple_src_port(tuple))) &&
+          (dst_port != 0 || !model.name_resolution_port(tuple_dst_port(tuple)))) begin
         void'(model.flow_of(tuple));
         return tuple;
       end
@@ -405,6 +412,12 @@
     rel_ready <= rel_stall == 0 && chance(rel_ready_permille);
   end
 
+  always @(posedge clk) begin
+    if (watch_releases && rel_valid === 1'b1 && rel_ready === 1'b1) begin
+      release_status[int'(rel_data[95:72])] = rel_data[7:0];
+    end
+  end
+
   // stimulus helpers, all run at the falling edge
 
   task automatic step(int cycles = 1);
@@ -1895,6 +1908,142 @@
     check_idle();
   endtask
 
+  int resolution_checks;
+  int resolution_releases[256];
+
+  task automatic resolution_check(bit passed, string message);
+    resolution_checks++;
+    if (!passed) begin
+      model.report("name resolution", message);
+    end
+  endtask
+
+  // one new tracked flow, released alone
+  task automatic resolution_flow(logic [15:0] src_port, logic [15:0] dst_port, logic [7:0] expected);
+    logic [103:0] tuple;
+    logic [23:0] handle;
+    logic [7:0] code;
+    string name;
+    tuple = new_tuple(-1, -1, -1, dst_port, src_port);
+    name = $sformatf("ports %0d to %0d, FILTER_CTRL %b", src_port, dst_port, model.filter_ctrl);
+    resolution_check(model.filter_status(tuple) == expected,
+                     $sformatf("%s: the model expects status %h, not %h", name, model.filter_status(tuple), expected));
+    send_lookup(tuple, handle);
+    wait_verdict(handle, code);
+    resolution_check(code == CODE_MISS, $sformatf("%s: verdict %h", name, code));
+    drain();
+    resolution_check(release_status.exists(int'(handle)) && release_status[int'(handle)] == expected,
+                     $sformatf("%s: released with status %h, expected %h", name,
+                               release_status.exists(int'(handle)) ? release_status[int'(handle)] : 8'hxx,
+                               expected));
+    resolution_releases[expected]++;
+  endtask
+
+  task automatic run_name_resolution();
+    logic [15:0] resolution_ports[3];
+    logic [15:0] near[$];
+    bit seen[int];
+    logic [15:0] port;
+    logic [15:0] other;
+    logic [55:0] data;
+    int start_tally[256];
+    logic [7:0] tallied[3];
+
+    resolution_ports[0] = 16'd53;
+    resolution_ports[1] = 16'd5353;
+    resolution_ports[2] = 16'd5355;
+    tallied[0] = STATUS_CACHED;
+    tallied[1] = STATUS_REJECT_DNS;
+    tallied[2] = STATUS_REJECT_DENY;
+    resolution_checks = 0;
+    foreach (resolution_releases[i]) begin
+      resolution_releases[i] = 0;
+    end
+    start_tally = model.tally_status;
+    watch_releases = 1;
+    delay_min = 2;
+    delay_max = 6;
+
+    // the second port of a flow stays clear of the deny list and of the three ports
+    other = 16'd40000 + 16'($urandom % 1000);
+
+    // reset value, every port alone on either side
+    config_read(REG_FILTER_CTRL, data);
+    resolution_check(data[3:0] == 4'b0011, $sformatf("FILTER_CTRL reads %b after reset", data[3:0]));
+    foreach (resolution_ports[i]) begin
+      resolution_flow(resolution_ports[i], other, STATUS_REJECT_DNS);
+      resolution_flow(other, resolution_ports[i], STATUS_REJECT_DNS);
+    end
+
+    // neighbours and every single-bit flip, with the DNS filter alone
+    near = '{16'd52, 16'd54, 16'd5352, 16'd5354, 16'd5356};
+    foreach (resolution_ports[i]) begin
+      for (int b = 0; b < 16; b++) begin
+        near.push_back(resolution_ports[i] ^ (16'd1 << b));
+      end
+    end
+    foreach (resolution_ports[i]) begin
+      seen[int'(resolution_ports[i])] = 1;
+    end
+    config_write(REG_FILTER_CTRL, {52'b0, 4'b0001});
+    foreach (near[i]) begin
+      port = near[i];
+      if (!seen.exists(int'(port))) begin
+        seen[int'(port)] = 1;
+        resolution_flow(port, other, STATUS_CACHED);
+        resolution_flow(other, port, STATUS_CACHED);
+      end
+    end
+    resolution_check(seen.size() == 51, $sformatf("%0d ports tried, expected 48 beside the three", seen.size() - 3));
+
+    // DNS filter disabled, deny list still on
+    config_write(REG_FILTER_CTRL, {52'b0, 4'b0010});
+    foreach (resolution_ports[i]) begin
+      resolution_flow(resolution_ports[i], other, STATUS_CACHED);
+      resolution_flow(other, resolution_ports[i], STATUS_CACHED);
+    end
+
+    // deny entries on the same ports, destination kind and then source kind
+    for (int kind = 0; kind < 2; kind++) begin
+      foreach (resolution_ports[i]) begin
+        config_write(REG_DENY_0 + 16'd4 + 16'(i), {38'b0, 1'b1, 1'(kind), resolution_ports[i]});
+      end
+      foreach (resolution_ports[i]) begin
+        config_write(REG_FILTER_CTRL, {52'b0, 4'b0011});
+        if (kind == 0) begin
+          resolution_flow(other, resolution_ports[i], STATUS_REJECT_DNS);
+        end else begin
+          resolution_flow(resolution_ports[i], other, STATUS_REJECT_DNS);
+        end
+        config_write(REG_FILTER_CTRL, {52'b0, 4'b0010});
+        if (kind == 0) begin
+          resolution_flow(other, resolution_ports[i], STATUS_REJECT_DENY);
+        end else begin
+          resolution_flow(resolution_ports[i], other, STATUS_REJECT_DENY);
+        end
+      end
+    end
+    foreach (resolution_ports[i]) begin
+      config_write(REG_DENY_0 + 16'd4 + 16'(i), '0);
+    end
+    config_write(REG_FILTER_CTRL, {52'b0, 4'b0011});
+
+    // the model's tallies agree with the flows sent
+    foreach (tallied[i]) begin
+      resolution_check(model.tally_status[tallied[i]] - start_tally[tallied[i]] == resolution_releases[tallied[i]],
+                       $sformatf("%0d releases with status %h, expected %0d",
+                                 model.tally_status[tallied[i]] - start_tally[tallied[i]], tallied[i],
+                                 resolution_releases[tallied[i]]));
+    end
+
+    watch_releases = 0;
+    release_status.delete();
+    $display("name resolution: %0d checks, %0d flows rejected by the DNS filter, %0d by the deny list, %0d cached",
+             resolution_checks, resolution_releases[STATUS_REJECT_DNS], resolution_releases[STATUS_REJECT_DENY],
+             resolution_releases[STATUS_CACHED]);
+    check_idle();
+  endtask
+
   task automatic run_config();
     logic [55:0] data;
     logic [55:0] value;
@@ -3393,6 +3542,7 @@
       "drain": return 14;
       "lru": return 15;
       "lru_timing": return 16;
+      "name_resolution": return 17;
       default: return 0;
     endcase
   endfunction
@@ -3472,5 +3622,13 @@
       test_number = 0;
     end
   end
+
+  initial begin
+    forever begin
+      wait (test_number == 17);
+      run_name_resolution();
+      test_number = 0;
+    end
+  end
 
 endmodule
