--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=partition",
       "+test=handles",
       "+test=lengths",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=b0"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/mcr_slice.json
+++ b/designs/mcr_slice.json
@@ -69,7 +69,8 @@
       "+test=partition",
       "+test=handles",
       "+test=lengths",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=b0"
     ],
     "instance": "dut.u_slice_0",
     "timescale": "1ns/1ps"
--- a/rtl/mcr_launch.sv
+++ b/rtl/mcr_launch.sv
@@ -59,20 +59,14 @@
 
     // Launch decision input register. The match, the P_Key's full-member bit and the copy's
     // full-only bit all stay here, because the B0 drop term is built on them from spare gates.
-    // Nothing in A0 reads the two bits, so they carry keep, or synthesis removes them and the
-    // registers that feed them.
     logic        head_valid;
     logic [6:0]  head_handle;
     logic [12:2] head_length;
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic head_pkey_full;
-    /* verilator lint_on UNUSEDSIGNAL */
+    logic        head_pkey_full;
     logic [15:0] head_dlid;
     logic [15:0] head_slid;
     logic [3:0]  head_sl;
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic head_full_only;
-    /* verilator lint_on UNUSEDSIGNAL */
+    logic        head_full_only;
     logic        head_uncorrectable;
     logic        head_match;
 
@@ -153,8 +147,9 @@
     end
 
     // DECISION
-    // Revision A0 ignores the full-only bit.
-    assign pass = head_match && !head_uncorrectable;
+    // A copy for full members only is dropped for a limited-membership P_Key, and counted with the
+    // partition drops.
+    assign pass = head_match && !head_uncorrectable && (head_pkey_full || !head_full_only);
     assign send = head_valid && pass && req_take && !fifo_full;
     assign drop = head_valid && !pass;
     assign retire = send || drop;
--- a/rtl/mcr_slice_regs.sv
+++ b/rtl/mcr_slice_regs.sv
@@ -47,9 +47,7 @@
   input  logic        ev_copy_sent,
   input  logic        ev_pkey_drop,
   input  logic        ev_ecc_drop,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic        ev_group_zero_count   // status bit 5 in revision B0
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        ev_group_zero_count
 );
 
   localparam int COUNTERS = 7;
@@ -207,18 +205,18 @@
   end
 
   // STATUS
-  logic [4:0] status;
-  logic [4:0] status_events;
-  logic [4:0] status_clear;
-
-  assign status_events = {ev_pkey_drop, ev_copy_uncorrectable, ev_copy_corrected, ev_group_uncorrectable,
-                          ev_group_corrected};
-  assign status_clear = (local_write && is_status) ? req_data[4:0] : 5'd0;
+  logic [5:0] status;
+  logic [5:0] status_events;
+  logic [5:0] status_clear;
+
+  assign status_events = {ev_group_zero_count, ev_pkey_drop, ev_copy_uncorrectable, ev_copy_corrected,
+                          ev_group_uncorrectable, ev_group_corrected};
+  assign status_clear = (local_write && is_status) ? req_data[5:0] : 6'd0;
 
   // An event in the cycle of the clearing write leaves its bit set
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
     end else begin
       status <= (status & ~status_clear) | status_events;
     end
@@ -359,7 +357,7 @@
       local_data = {28'd0, vl_entry};
     end
     if (is_status) begin
-      local_data = {27'd0, status};
+      local_data = {26'd0, status};
     end
     if (is_diagnostic) begin
       local_data = {22'd0, diagnostic_copy, diagnostic_group, 1'b0, diagnostic_check};
--- a/tb/mcr_ref_model.sv
+++ b/tb/mcr_ref_model.sv
@@ -391,6 +391,8 @@
           count = entry[18:9];
           if (count > 512)
             count = 512;
+          if (count == 0)
+            slice_status[s][5] = 1;
         end
         for (int i = 0; i < count; i++) begin
           int index = (entry[8:0] + i) % 512;
@@ -417,6 +419,13 @@
             dropped++;
             continue;
           end
+          // full members only, after correction
+          if (copy_entry[36] && !pkey[15]) begin
+            slice_counter[s][PARTITION_DROPS]++;
+            slice_status[s][4] = 1;
+            dropped++;
+            continue;
+          end
           begin
             copy_t c;
             c.id = id;
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -1122,7 +1122,7 @@
     end
     write_group(s, 60, 300, copy_checks.size());
 
-    // bits 36 to 56 never reach a copy, so their correction is read back
+    // bits 36 to 56 never reach a copy's data, so their correction is read back
     for (int b = 36; b < 57; b++)
       if (entry_of_bit[b] >= 0)
         reg_check(slice_address(s, 12'h801 + 2 * entry_of_bit[b]));
@@ -1156,6 +1156,78 @@
     end
   endtask
 
+  // Revision B0. Copy entries 80 to 83 mark full members only in a pattern of each slice's own.
+  // Entry 84 stores bit 36 set with the check bits of the word without it, so the corrected entry
+  // passes limited members. Group 40 lists entries 80 to 84 and group 43 entries 80 to 83.
+  // Group 41 holds a valid zero count in the even slices, an invalid entry in the odd ones and one
+  // copy in slice 3. Group 42 holds a valid zero count with a double error in slices 0 to 3, and a
+  // count of 1 that corrects to 0 in slices 4 to 7.
+  task automatic test_b0();
+    bit [15:0] full_key = 16'h8033;
+    bit [15:0] limited_key = 16'h0033;
+    bit [26:0] zero_entry = {7'd0, 1'b1, 10'd0, 9'd80};
+    for (int s = 0; s < 8; s++) begin
+      bit [56:0] corrected_entry = {20'd0, 1'b0, 4'(s), 16'h6100 + 16'(s), 16'h6000 + 16'(s * 16 + 4)};
+      write_pkey(s, 0, full_key);
+      for (int i = 0; i < 4; i++)
+        write_copy(s, 80 + i, 16'h6000 + 16'(s * 16 + i), 16'h6100 + 16'(s), 4'(s + i), (s + i) % 2 == 1);
+      reg_write(slice_address(s, 12'h081), 32'h200 | 32'(copy_check(corrected_entry)));
+      write_copy(s, 84, corrected_entry[15:0], corrected_entry[31:16], corrected_entry[35:32], 1);
+      write_group(s, 40, 80, 5);
+      write_group(s, 43, 80, 4);
+      if (s == 3)
+        write_group(s, 41, 80, 1);
+      else
+        write_group(s, 41, 80, 0, s % 2 == 0);
+      if (s < 4) begin
+        reg_write(slice_address(s, 12'h081), 32'h100 | 32'(group_check(zero_entry) ^ 7'h03));
+        reg_write(slice_address(s, 12'h400 + 42), 32'(zero_entry));
+      end else begin
+        reg_write(slice_address(s, 12'h081), 32'h100 | 32'(group_check(zero_entry)));
+        reg_write(slice_address(s, 12'h400 + 42), 32'(zero_entry | 27'h200));
+      end
+    end
+
+    // full-only drops: a full member gets every copy, a limited one loses the marked copies, and a
+    // P_Key that fails the partition check loses every copy once
+    for (int r = 0; r < 3; r++) begin
+      send(40, length_for_beats(rand_range(1, 3)), full_key);
+      send(40, length_for_beats(rand_range(1, 3)), limited_key);
+      send(43, length_for_beats(rand_range(1, 3)), 16'h0034);
+      send(43, length_for_beats(rand_range(1, 3)), 16'h8034);
+    end
+    wait_idle();
+    check_counters();
+    for (int s = 0; s < 8; s++)
+      reg_write(slice_address(s, 12'h080), 32'h1F);
+
+    // sticky zero-count flag, kept through traffic that does not set it
+    send(41, length_for_beats(2), full_key);
+    send(42, length_for_beats(2), full_key);
+    wait_idle();
+    for (int s = 0; s < 8; s++)
+      reg_check(slice_address(s, 12'h080));
+    send(40, length_for_beats(1), limited_key);
+    wait_idle();
+    for (int s = 0; s < 8; s++) begin
+      reg_check(slice_address(s, 12'h080));
+      reg_write(slice_address(s, 12'h080), 32'h1F);
+      reg_check(slice_address(s, 12'h080));
+      reg_write(slice_address(s, 12'h080), 32'h20);
+      reg_check(slice_address(s, 12'h080));
+    end
+
+    // set again, then cleared by a core reset
+    send(41, length_for_beats(1), limited_key);
+    wait_idle();
+    check_counters();
+    core_reset();
+    wait_ready();
+    send(41, length_for_beats(1), full_key);
+    wait_idle();
+    check_counters();
+  endtask
+
   task automatic test_backpressure();
     setup_basic();
     random_traffic(descriptors, 1, 3, 1, 66);
@@ -1751,6 +1823,7 @@
       "cfg_traffic": test_cfg_traffic();
       "resets": test_resets();
       "random": test_random();
+      "b0": test_b0();
       default: fail($sformatf("unknown test %s", test));
     endcase
     check_written_tables();
