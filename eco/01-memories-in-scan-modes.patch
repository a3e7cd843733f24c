diff -ruN a/rtl/chalkline_mmu.sv b/rtl/chalkline_mmu.sv
--- a/rtl/chalkline_mmu.sv
+++ b/rtl/chalkline_mmu.sv
@@ -590,6 +590,7 @@
   tlb_array u_tlb (
     .clk           (clk),
     .rst           (rst),
+    .test_mode     (test_mode),
     .rd_en         (main_out.tlb_rd_en),
     .rd_set        (main_out.tlb_rd_set),
     .wr_en         (rel_tlb_wr_en & release_enable),
@@ -618,6 +619,7 @@
   wcache_array u_wcache (
     .clk           (clk),
     .rst           (rst),
+    .test_mode     (test_mode),
     .rd_en         (main_out.wc_rd_en),
     .rd_set        (main_out.wc_rd_set),
     .wr_en         (rel_wc_wr_en & release_enable),
diff -ruN a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -2,6 +2,7 @@
 module sram_256x128 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         test_mode,
 
   // function side
   input  logic         ce,
@@ -28,8 +29,10 @@
   logic [127:0] macro_wdata;
 
   // port select
-  assign macro_ce    = mbist_active ? mbist_ce : ce;
-  assign macro_we    = mbist_active ? mbist_we : we;
+  // The test modes never enable the macro, from either side, because the
+  // enables come from scan flops that shift at random.
+  assign macro_ce    = ~test_mode & (mbist_active ? mbist_ce : ce);
+  assign macro_we    = ~test_mode & (mbist_active ? mbist_we : we);
   assign macro_addr  = mbist_active ? mbist_addr : addr;
   assign macro_wdata = mbist_active ? {128{mbist_data}} : wdata;
 
@@ -46,7 +49,7 @@
   always_ff @(posedge clk) begin
     if (rst || mbist_clear) begin
       mbist_fail <= 1'b0;
-    end else if (mbist_compare && rdata != {128{mbist_expect}}) begin
+    end else if (mbist_compare && !test_mode && rdata != {128{mbist_expect}}) begin
       mbist_fail <= 1'b1;
     end
   end
diff -ruN a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -2,6 +2,7 @@
 module sram_256x64 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         test_mode,
 
   // function side
   input  logic         ce,
@@ -28,8 +29,10 @@
   logic [63:0] macro_wdata;
 
   // port select
-  assign macro_ce    = mbist_active ? mbist_ce : ce;
-  assign macro_we    = mbist_active ? mbist_we : we;
+  // The test modes never enable the macro, from either side, because the
+  // enables come from scan flops that shift at random.
+  assign macro_ce    = ~test_mode & (mbist_active ? mbist_ce : ce);
+  assign macro_we    = ~test_mode & (mbist_active ? mbist_we : we);
   assign macro_addr  = mbist_active ? mbist_addr : addr;
   assign macro_wdata = mbist_active ? {64{mbist_data}} : wdata;
 
@@ -46,7 +49,7 @@
   always_ff @(posedge clk) begin
     if (rst || mbist_clear) begin
       mbist_fail <= 1'b0;
-    end else if (mbist_compare && rdata != {64{mbist_expect}}) begin
+    end else if (mbist_compare && !test_mode && rdata != {64{mbist_expect}}) begin
       mbist_fail <= 1'b1;
     end
   end
diff -ruN a/rtl/tlb_array.sv b/rtl/tlb_array.sv
--- a/rtl/tlb_array.sv
+++ b/rtl/tlb_array.sv
@@ -6,6 +6,7 @@
 module tlb_array (
   input  logic               clk,
   input  logic               rst,
+  input  logic               test_mode,
 
   // lookup and refill
   input  logic               rd_en,
@@ -89,6 +90,7 @@
       sram_256x128 u_sram (
         .clk           (clk),
         .rst           (rst),
+      .test_mode     (test_mode),
         .ce            (write_here | read_here),
         .we            (write_here),
         .addr          (write_here ? wr_set[7:0] : rd_set[7:0]),
@@ -129,10 +131,16 @@
 
     // read register
     // No reset and no enable: the macro drives X after a cycle without a read, and read_valid
-    // masks everything behind this register.
+    // masks everything behind this register. In the test modes the register loads zeros, since
+    // the macros are never read there and their outputs would be captured as unknown.
     always_ff @(posedge clk) begin
-      read_data <= way_code[119:0];
-      read_syndrome <= expected_check ^ way_code[127:120];
+      if (test_mode) begin
+        read_data <= '0;
+        read_syndrome <= '0;
+      end else begin
+        read_data <= way_code[119:0];
+        read_syndrome <= expected_check ^ way_code[127:120];
+      end
     end
 
     // correction
diff -ruN a/rtl/wcache_array.sv b/rtl/wcache_array.sv
--- a/rtl/wcache_array.sv
+++ b/rtl/wcache_array.sv
@@ -5,6 +5,7 @@
 module wcache_array (
   input  logic              clk,
   input  logic              rst,
+  input  logic              test_mode,
 
   // lookup and refill
   input  logic              rd_en,
@@ -44,6 +45,11 @@
 
   assign read_issue = rd_en & ~wr_en & ~mbist_active;
 
+  // Read data is zero in the test modes, where the macros are never read and their outputs would
+  // reach the walkers' registers as unknown.
+  logic             read_shown;
+  assign read_shown = read_sampled & ~test_mode;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       read_sampled <= 1'b0;
@@ -68,6 +74,7 @@
     sram_256x64 u_sram (
       .clk           (clk),
       .rst           (rst),
+      .test_mode     (test_mode),
       .ce            (write_here | read_issue),
       .we            (write_here),
       .addr          (write_here ? wr_set : rd_set),
@@ -93,9 +100,9 @@
       .double_error (double_error)
     );
 
-    assign rd_data[way] = read_sampled ? corrected : '0;
-    assign rd_ce[way] = read_sampled & single_error;
-    assign rd_ue[way] = read_sampled & double_error;
+    assign rd_data[way] = read_shown ? corrected : '0;
+    assign rd_ce[way] = read_shown & single_error;
+    assign rd_ue[way] = read_shown & double_error;
   end
 
   assign rd_valid = read_sampled;
