diff -ruN a/rtl/inv_sequencer.sv b/rtl/inv_sequencer.sv
--- a/rtl/inv_sequencer.sv
+++ b/rtl/inv_sequencer.sv
@@ -93,6 +93,11 @@
   assign done = (state == Q_RUN) & (tlb_finished | tlb_last) & (wc_finished | wc_last);
   assign settled = (state == Q_IDLE) & (quiet == '0) & ~cmd_valid;
 
+  // cmd_kind is held through every run, so a kind register that loaded on every cycle would
+  // show nothing at the ports. We check that it holds while the sequencer runs.
+  a_kind_held: assert property (@(posedge clk) disable iff (rst)
+    (state != Q_IDLE && !cmd_valid && !flush) |=> kind == $past(kind));
+
   always_ff @(posedge clk) begin
     if (rst | flush) begin
       state <= Q_IDLE;
diff -ruN a/rtl/port_queue.sv b/rtl/port_queue.sv
--- a/rtl/port_queue.sv
+++ b/rtl/port_queue.sv
@@ -245,6 +245,13 @@
     end
   end
 
+  // index bounds
+  a_send_index: assert property (@(posedge clk) disable iff (rst)
+    send_ptr <= LAST_TAG);
+
+  a_replay_index: assert property (@(posedge clk) disable iff (rst)
+    (replay_issue && !accept) |-> replay_ptr <= LAST_TAG);
+
   assign replay_busy = replay_issue;
   assign empty = count == '0;
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -156,8 +156,14 @@
   logic [3:0]                   decode_index;
   logic [CODE_W-1:0]            decode_code;
   logic [52:0]                  decoded;
+  logic                         copy_ce;
   logic                         copy_ue;
-  logic                         unused_copy_ce;
+  logic                         copy_checked;
+  logic                         copy_ce_found;
+  logic                         copy_ue_found;
+  logic                         copy_written;
+  logic                         inj_copy_single;
+  logic                         inj_copy_double;
   logic [52:0]                  encode_data;
   logic [6:0]                   encode_check;
   logic [52:0]                  stream_word;
@@ -170,7 +176,7 @@
     .data         (decode_code[52:0]),
     .check        (decode_code[59:53]),
     .corrected    (decoded),
-    .single_error (unused_copy_ce),
+    .single_error (copy_ce),
     .double_error (copy_ue)
   );
 
@@ -179,11 +185,24 @@
     .check (encode_check)
   );
 
+  // access sequence
+  logic op_writes_copy;
+  logic op_starts_cmd;
+
+  assign op_writes_copy = op_write && (op_is_ctx || op_addr == ADDR_CTRL);
+  assign op_starts_cmd = op_write && (op_is_ctx || (op_addr == ADDR_INV_CMD && op_wdata[1:0] != 2'd3));
+
   // new word for a write
+  // A context write that found its word uncorrectable writes the invalid entry instead of
+  // merging, so a wrong root is never re-encoded as a clean word.
   always_comb begin
     encode_data = reg_wr_data;
     if (!reload_streaming) begin
-      if (op_is_ctx && op_is_root) begin
+      if (!op_writes_copy) begin
+        encode_data = op_word;
+      end else if (op_is_ctx && copy_ue_found) begin
+        encode_data = '0;
+      end else if (op_is_ctx && op_is_root) begin
         encode_data = {op_word[52:28], op_wdata[27:0]};
       end else if (op_is_ctx) begin
         encode_data = {op_wdata[31], op_wdata[23:16], op_wdata[15:0], op_word[27:0]};
@@ -197,17 +216,10 @@
   logic [23:0] inv_id;
   logic [19:0] inv_va_lo;
   logic [15:0] inv_va_hi;
-  logic [8:0]  status_sticky;
+  logic [9:0]  status_sticky;
   logic [6:0][31:0] counter;
   logic        recovery_seen;
 
-  // access sequence
-  logic op_writes_copy;
-  logic op_starts_cmd;
-
-  assign op_writes_copy = op_write && (op_is_ctx || op_addr == ADDR_CTRL);
-  assign op_starts_cmd = op_write && (op_is_ctx || (op_addr == ADDR_INV_CMD && op_wdata[1:0] != 2'd3));
-
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= IDLE;
@@ -244,7 +256,7 @@
           read_value <= '0;
           if (!op_write) begin
             if (op_addr == ADDR_CTRL) read_value <= {30'd0, op_word[1:0]};
-            if (op_addr == ADDR_STATUS) read_value <= {13'd0, cmd_pending, sweep_active, recovery_active, 7'd0, status_sticky};
+            if (op_addr == ADDR_STATUS) read_value <= {13'd0, cmd_pending, sweep_active, recovery_active, 6'd0, status_sticky};
             if (op_addr == ADDR_INV_ID) read_value <= {8'd0, inv_id};
             if (op_addr == ADDR_INV_VA_LO) read_value <= {inv_va_lo, 12'd0};
             if (op_addr == ADDR_INV_VA_HI) read_value <= {16'd0, inv_va_hi};
@@ -302,9 +314,24 @@
     end
   end
 
+  // copy read checks
+  // The initialization stream decodes words that have no reset, so it is never checked.
+  assign copy_checked = state == FETCH || (reload_running && !initializing);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      copy_ce_found <= 1'b0;
+      copy_ue_found <= 1'b0;
+    end else begin
+      copy_ce_found <= copy_checked && copy_ce;
+      copy_ue_found <= copy_checked && copy_ue;
+    end
+  end
+
   // copy, shadow stream and reload
-  // The stream carries reset values while initializing, and corrected copy words on a reload.
-  assign stream_word = initializing ? ((reload_index == 4'(REG_INDEX_CTRL)) ? 53'h3 : 53'h0) : decoded;
+  // The stream carries reset values while initializing and corrected copy words on a reload.
+  // An uncorrectable word is reloaded as its reset value, which is the invalid entry for a context.
+  assign stream_word = (initializing || copy_ue) ? ((reload_index == 4'(REG_INDEX_CTRL)) ? 53'h3 : 53'h0) : decoded;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -353,7 +380,7 @@
     logic [CODE_W-1:0] word;
 
     assign copy_write[k] = (reload_streaming & (reg_wr_index == 4'(k)))
-                         | ((state == EXECUTE) & op_writes_copy & (decode_index == 4'(k)));
+                         | ((state == EXECUTE) & (op_writes_copy | copy_ce_found) & (decode_index == 4'(k)));
 
     clock_gate u_gate (
       .clk     (clk),
@@ -363,20 +390,21 @@
     );
 
     always_ff @(posedge word_clk) begin
-      word <= {encode_check, encode_data};
+      word <= {encode_check, encode_data[52:2], encode_data[1:0] ^ {inj_copy_double, inj_copy_single | inj_copy_double}};
     end
 
     assign copy[k] = word;
   end
 
   assign reload_busy = reload_pending | reload_running | reload_streaming;
+  assign copy_written = |copy_write;
 
   // plain register writes
   logic       op_write_now;
-  logic [8:0] status_clear;
+  logic [9:0] status_clear;
 
   assign op_write_now = state == EXECUTE && op_write;
-  assign status_clear = (op_write_now && op_addr == ADDR_STATUS) ? op_wdata[8:0] : 9'd0;
+  assign status_clear = (op_write_now && op_addr == ADDR_STATUS) ? op_wdata[9:0] : 10'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -391,9 +419,9 @@
   end
 
   // status
-  logic [8:0] status_set;
+  logic [9:0] status_set;
 
-  assign status_set = {internal_err | (reload_running & ~initializing & copy_ue), stray_r, pq_ue, pq_ce, wc_ue, wc_ce, tlb_ue, tlb_ce, lockstep_err};
+  assign status_set = {copy_ce_found, internal_err | copy_ue_found, stray_r, pq_ue, pq_ce, wc_ue, wc_ce, tlb_ue, tlb_ce, lockstep_err};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -421,8 +449,8 @@
   assign increment[3] = 2'(events_released[EV_FAULT]);
   assign recovery_start = recovery_active & ~recovery_seen;
   assign increment[4] = 2'(recovery_start);
-  assign increment[5] = 2'(events_released[EV_PQ_CE]) + 2'(events_released[EV_ARRAY_CE]);
-  assign increment[6] = 2'(events_released[EV_PQ_UE]) + 2'(events_released[EV_ARRAY_UE]);
+  assign increment[5] = 2'(events_released[EV_PQ_CE]) + 2'(events_released[EV_ARRAY_CE]) + 2'(copy_ce_found);
+  assign increment[6] = 2'(events_released[EV_PQ_UE]) + 2'(events_released[EV_ARRAY_UE]) + 2'(copy_ue_found);
 
   for (genvar k = 0; k < 7; k++) begin : g_counter
     logic [32:0] sum;
@@ -456,6 +484,8 @@
       inj_pq_double <= 1'b0;
       inj_held <= 1'b0;
       inj_held_ctrl <= 1'b0;
+      inj_copy_single <= 1'b0;
+      inj_copy_double <= 1'b0;
     end else begin
       inj_mismatch <= inj_write & op_wdata[0];
       inj_shadow <= inj_write & op_wdata[7];
@@ -467,9 +497,18 @@
       inj_pq_double <= (inj_pq_double & ~inj_pq_taken) | (inj_write & op_wdata[6]);
       inj_held <= (inj_held & ~inj_held_taken) | (inj_write & op_wdata[8]);
       inj_held_ctrl <= (inj_held_ctrl & ~inj_held_ctrl_taken) | (inj_write & op_wdata[9]);
+      inj_copy_single <= (inj_copy_single & ~copy_written) | (inj_write & op_wdata[10]);
+      inj_copy_double <= (inj_copy_double & ~copy_written) | (inj_write & op_wdata[11]);
     end
   end
 
+  // index bounds
+  a_copy_index: assert property (@(posedge clk) disable iff (rst)
+    (state == FETCH || reload_running) |-> decode_index < 4'(WORDS));
+
+  a_counter_index: assert property (@(posedge clk) disable iff (rst)
+    (state == EXECUTE && op_is_counter) |-> op_counter < 3'(7));
+
   // acknowledge back to cfg_clk
   logic ack_sync;
   logic clk_ready;
