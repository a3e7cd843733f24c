diff -ruN a/tb/tb_chalkline_mmu.sv b/tb/tb_chalkline_mmu.sv
--- a/tb/tb_chalkline_mmu.sv
+++ b/tb/tb_chalkline_mmu.sv
@@ -111,6 +111,10 @@
   logic cfg_rst_n = 1'b1;
   logic trst_n = 1'b1;
 
+  // The SRAM models check their enables against this signal by its full name, given in the
+  // bench's define SRAM_TEST_MODE, because the macros have no test_mode pin.
+  logic test_mode = 1'b0;
+
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period));
     #0.17;
@@ -226,7 +230,7 @@
     .err_pair(err_pair),
     .scan_in(20'h0),
     .scan_en(1'b0),
-    .test_mode(1'b0),
+    .test_mode(test_mode),
     .scan_out(scan_out)
   );
 
@@ -742,7 +746,8 @@
 
   // The synchronizer releases the reset at the second edge after rst_n rises, and err_pair takes
   // 01 at the third. Sampled before each edge, err_pair is 00 at the first two and 01 at the fourth.
-  // The value between the release and the third edge is left open.
+  // The value between the release and the third edge is left open. In test mode the bypass
+  // releases the reset with rst_n, two edges earlier, so err_pair is 01 before the second edge.
   int edges_after_rst_rise = -1;
 
   always @(posedge clk) begin
@@ -750,10 +755,15 @@
       edges_after_rst_rise = 0;
     end else if (edges_after_rst_rise >= 0 && edges_after_rst_rise < 4) begin
       edges_after_rst_rise++;
-      if (reset_acted && edges_after_rst_rise <= 2 && err_pair !== 2'b00)
-        miss($sformatf("err_pair is %b before edge %0d after rst_n rose, inside the reset", err_pair, edges_after_rst_rise));
-      if (reset_acted && edges_after_rst_rise == 4 && err_pair !== 2'b01)
-        miss($sformatf("err_pair is %b before edge 4 after rst_n rose, expected 01", err_pair));
+      if (test_mode) begin
+        if (reset_acted && edges_after_rst_rise == 2 && err_pair !== 2'b01)
+          miss($sformatf("err_pair is %b before edge 2 after rst_n rose in test mode, expected 01", err_pair));
+      end else begin
+        if (reset_acted && edges_after_rst_rise <= 2 && err_pair !== 2'b00)
+          miss($sformatf("err_pair is %b before edge %0d after rst_n rose, inside the reset", err_pair, edges_after_rst_rise));
+        if (reset_acted && edges_after_rst_rise == 4 && err_pair !== 2'b01)
+          miss($sformatf("err_pair is %b before edge 4 after rst_n rose, expected 01", err_pair));
+      end
     end
   end
 
@@ -2942,6 +2952,32 @@
     restore_contexts();
     foreach (pages[i]) send(1 - i % 2, same_page(pages[i]));
     drain();
+
+    // rst_n in test mode with scan_en low
+    // The bypass releases the clk domain with rst_n, and the sweep that follows must leave every
+    // SRAM idle, which the SRAM models check. A second reset out of test mode clears the arrays.
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    @(posedge clk);
+    #(clk_period * 0.3);
+    test_mode = 1'b1;
+    repeat (4) @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b1;
+    wait_ports_ready();
+
+    // back to the functional mode inside a second reset
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    @(posedge clk);
+    #(clk_period * 0.3);
+    test_mode = 1'b0;
+    assert_rst_n(8);
+    send(0, pages[0]);
+    send(1, pages[1]);
+    expect_clean_reset("after rst_n in test mode");
+    wait_ports_ready();
+    drain();
   endtask
 
   // memory test through the TAP
