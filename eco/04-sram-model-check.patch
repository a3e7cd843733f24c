diff -ruN a/model/fakeram_256x128.v b/model/fakeram_256x128.v
--- a/model/fakeram_256x128.v
+++ b/model/fakeram_256x128.v
@@ -103,4 +103,32 @@
     end
   end
 
+  // enables in test mode
+  // The macro has no test_mode pin. A run that checks it names the block's test_mode net with
+  // +define+SRAM_TEST_MODE=PATH, and every other run compiles the model without this block.
+  // An unknown enable counts as an enable.
+`ifdef SRAM_TEST_MODE
+  integer test_mode_enables;
+  integer test_mode_unknown;
+
+  initial begin
+    test_mode_enables = 0;
+    test_mode_unknown = 0;
+  end
+
+  always @(posedge clk) begin
+    if (`SRAM_TEST_MODE === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
+      test_mode_enables = test_mode_enables + 1;
+      if ($isunknown({ce_in, we_in})) test_mode_unknown = test_mode_unknown + 1;
+      if (test_mode_enables <= 3) $error("%m: ce_in %b, we_in %b at a clk edge with test_mode 1", ce_in, we_in);
+    end
+  end
+
+  final begin
+    if (test_mode_enables > 0)
+      $display("%m: %0d clk edges in test mode with an enable, %0d of them unknown", test_mode_enables,
+               test_mode_unknown);
+  end
+`endif
+
 endmodule
diff -ruN a/model/fakeram_256x64.v b/model/fakeram_256x64.v
--- a/model/fakeram_256x64.v
+++ b/model/fakeram_256x64.v
@@ -103,4 +103,32 @@
     end
   end
 
+  // enables in test mode
+  // The macro has no test_mode pin. A run that checks it names the block's test_mode net with
+  // +define+SRAM_TEST_MODE=PATH, and every other run compiles the model without this block.
+  // An unknown enable counts as an enable.
+`ifdef SRAM_TEST_MODE
+  integer test_mode_enables;
+  integer test_mode_unknown;
+
+  initial begin
+    test_mode_enables = 0;
+    test_mode_unknown = 0;
+  end
+
+  always @(posedge clk) begin
+    if (`SRAM_TEST_MODE === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
+      test_mode_enables = test_mode_enables + 1;
+      if ($isunknown({ce_in, we_in})) test_mode_unknown = test_mode_unknown + 1;
+      if (test_mode_enables <= 3) $error("%m: ce_in %b, we_in %b at a clk edge with test_mode 1", ce_in, we_in);
+    end
+  end
+
+  final begin
+    if (test_mode_enables > 0)
+      $display("%m: %0d clk edges in test mode with an enable, %0d of them unknown", test_mode_enables,
+               test_mode_unknown);
+  end
+`endif
+
 endmodule
