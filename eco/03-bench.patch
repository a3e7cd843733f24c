diff -ruN a/tb/tb_chalkline_mmu.sv b/tb/tb_chalkline_mmu.sv
--- a/tb/tb_chalkline_mmu.sv
+++ b/tb/tb_chalkline_mmu.sv
@@ -68,8 +68,15 @@
   localparam int ST_PQ_UE = 6;
   localparam int ST_STRAY_R = 7;
   localparam int ST_INTERNAL_ERR = 8;
+  localparam int ST_COPY_CE = 9;
   localparam int ST_RECOVERY_ACTIVE = 16;
   localparam int ST_SWEEP_ACTIVE = 17;
+  localparam logic [31:0] STATUS_STICKY = 32'h0000_03FF;
+  localparam logic [31:0] STATUS_LIVE = 32'h0007_0000;
+
+  // ERR_INJ requests for the register copy
+  localparam logic [31:0] INJ_COPY_SINGLE = 32'h400;
+  localparam logic [31:0] INJ_COPY_DOUBLE = 32'h800;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -2063,6 +2070,189 @@
     test_mismatch_during_invalidation(pages);
     foreach (pages[i]) send(i % 2, same_page(pages[i]));
     drain();
+
+    // register copy, split between the seeds like the tests above
+    if (seed % 2 == 1) begin
+      test_copy_double_error();
+      test_copy_error_reload();
+    end else begin
+      test_copy_single_error();
+      test_copy_error_meets_write();
+    end
+  endtask
+
+  // register copy errors
+  function automatic logic [7:0] ctx_id_address(int index);
+    return REG_CTX_BASE + 8'(2 * index);
+  endfunction
+
+  function automatic logic [7:0] ctx_root_address(int index);
+    return REG_CTX_BASE + 8'(2 * index + 1);
+  endfunction
+
+  task automatic expect_context(int index, string what);
+    context_t entry;
+    entry = model.contexts[index];
+    reg_expect(ctx_id_address(index), 32'hFFFF_FFFF, {entry.valid, 7'h0, entry.vmid, entry.asid},
+               $sformatf("CTX_ID(%0d) %s", index, what));
+    reg_expect(ctx_root_address(index), 32'hFFFF_FFFF, {4'h0, entry.root}, $sformatf("CTX_ROOT(%0d) %s", index, what));
+  endtask
+
+  // The counters are compared in four states, since an unknown count would convert to 0.
+  task automatic expect_copy_flags(logic [31:0] sticky, int corrected, int uncorrectable, string what);
+    reg_expect(REG_STATUS, STATUS_STICKY, sticky, what);
+    reg_expect(REG_CNT_CE, 32'hFFFF_FFFF, corrected, {"CNT_CE ", what});
+    reg_expect(REG_CNT_UE, 32'hFFFF_FFFF, uncorrectable, {"CNT_UE ", what});
+  endtask
+
+  task automatic clear_copy_flags();
+    reg_write(REG_STATUS, STATUS_STICKY);
+    reg_write(REG_CNT_CE, 32'h0);
+    reg_write(REG_CNT_UE, 32'h0);
+  endtask
+
+  // Words that the start-up of the register copy reads are never reported, even from unknown flops.
+  task automatic expect_clean_reset(string what);
+    reg_expect(REG_STATUS, ~STATUS_LIVE, 32'h0, {"STATUS ", what});
+    reg_expect(REG_CNT_CE, 32'hFFFF_FFFF, 32'h0, {"CNT_CE ", what});
+    reg_expect(REG_CNT_UE, 32'hFFFF_FFFF, 32'h0, {"CNT_UE ", what});
+  endtask
+
+  // A walk under the context shows the word that both shadows hold.
+  task automatic walk_under(int index, int p);
+    send(p, fresh_region_page(index));
+    drain();
+  endtask
+
+  // A CTX_ID or CTX_ROOT write that finds a double error is refused and leaves the invalid entry.
+  task automatic test_copy_double_error();
+    logic [27:0] root;
+    request_t probe;
+
+    begin_test("copy_double_error");
+    clear_copy_flags();
+
+    // the CTX_ROOT(2) write takes the error, the CTX_ID(2) write finds it
+    root = model.allocate_table();
+    model.set_context(2, '{1'b1, VMID_B, ASID_A, root});
+    probe = fresh_region_page(2);
+    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
+    reg_write(ctx_root_address(2), {4'h0, root});
+    reg_write(ctx_id_address(2), {1'b1, 7'h0, VMID_B, ASID_A});
+    model.set_context(2, '0);
+    send(1, probe);
+    drain();
+    expect_context(2, "after a CTX_ID write found a double error");
+    expect_copy_flags(32'h100, 0, 1, "after a CTX_ID write found a double error");
+
+    // the same through a CTX_ROOT write, after a CTX_ID write made the entry valid with root 0
+    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
+    reg_write(ctx_id_address(2), {1'b1, 7'h0, VMID_B, ASID_A});
+    reg_write(ctx_root_address(2), {4'h0, root});
+    send(0, same_page(probe));
+    drain();
+    expect_context(2, "after a CTX_ROOT write found a double error");
+    expect_copy_flags(32'h100, 0, 2, "after a CTX_ROOT write found a double error");
+    end_test();
+  endtask
+
+  // The reload after a mismatch corrects a single error and drops an entry with a double error.
+  task automatic test_copy_error_reload();
+    request_t dropped;
+    int noncode_before;
+
+    begin_test("copy_error_reload");
+    clear_copy_flags();
+    reg_write(REG_CNT_RECOVERY, 32'h0);
+    for (int i = 5; i < 7; i++) begin
+      model.set_context(i, '{1'b1, 8'h10 + 8'(i), 16'h0100 + 16'(i), model.allocate_table()});
+      reg_write(ctx_root_address(i), {4'h0, model.contexts[i].root});
+      reg_write(REG_ERR_INJ, i == 5 ? INJ_COPY_DOUBLE : INJ_COPY_SINGLE);
+      reg_write(ctx_id_address(i), {1'b1, 7'h0, model.contexts[i].vmid, model.contexts[i].asid});
+    end
+    dropped = fresh_region_page(5);
+    noncode_before = err_noncode_cycles;
+    recovery_window_open();
+    reg_write(REG_ERR_INJ, 32'h01);
+    recovery_window_close(noncode_before, "mismatch with errors in the register copy");
+    model.set_context(5, '0);
+    expect_copy_flags(32'h301, 1, 1, "after a reload of words with a single and a double error");
+    expect_counter(REG_CNT_RECOVERY, 1, 1, "recoveries after one mismatch");
+
+    // the reload wrote both words back clean
+    reg_write(REG_STATUS, STATUS_STICKY);
+    expect_context(6, "after the reload corrected it");
+    expect_context(5, "after the reload found a double error");
+    expect_copy_flags(32'h0, 1, 1, "after reads of the words that the reload wrote back");
+    walk_under(6, 0);
+    send(1, dropped);
+    drain();
+    end_test();
+  endtask
+
+  task automatic test_copy_single_error();
+    begin_test("copy_single_error");
+    clear_copy_flags();
+
+    // The CTX_ID(4) write takes the error, so the copy holds root bit 12 inverted.
+    model.set_context(4, '{1'b1, 8'h14, 16'h0144, model.allocate_table()});
+    reg_write(ctx_root_address(4), {4'h0, model.contexts[4].root});
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(ctx_id_address(4), {1'b1, 7'h0, 8'h14, 16'h0144});
+    reg_expect(ctx_root_address(4), 32'hFFFF_FFFF, {4'h0, model.contexts[4].root}, "CTX_ROOT(4) with a single error");
+    expect_copy_flags(32'h200, 1, 0, "after a read of a context word with a single error");
+
+    // The first read wrote the word back, so no read after it finds the error.
+    reg_write(REG_STATUS, 32'h200);
+    expect_context(4, "after the write-back");
+    expect_copy_flags(32'h0, 1, 0, "after reads of a written-back context word");
+    walk_under(4, 0);
+
+    // CTRL is read by every access outside the context registers. A STATUS write whose own read
+    // finds the error leaves COPY_CE set, and a CNT_CE write clears the count without that error.
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_STATUS, 32'h200);
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_CNT_CE, 32'h0);
+    expect_copy_flags(32'h200, 0, 0, "after STATUS and CNT_CE writes found single errors in CTRL");
+
+    // The second ERR_INJ write finds the single error and writes it back, and its requests must
+    // wait for the next CTRL write.
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE | INJ_COPY_DOUBLE);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after the write-back of a single error");
+    expect_copy_flags(32'h200, 1, 0, "after the write-back of a single error in CTRL");
+
+    // Both requests make one double error, which is never corrected. Each access counts it until
+    // a CTRL write replaces the word.
+    reg_write(REG_CTRL, 32'h3);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with a double error, read uncorrected");
+    reg_write(REG_CTRL, 32'h3);
+    expect_copy_flags(32'h300, 1, 2, "after a read and a write of CTRL with a double error");
+    reg_write(REG_STATUS, 32'h300);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after a write replaced a double error");
+    expect_copy_flags(32'h0, 1, 2, "after a write replaced a double error in CTRL");
+    end_test();
+  endtask
+
+  // A single error meets a CTX_ID write, whose merged word takes the corrected root.
+  task automatic test_copy_error_meets_write();
+    begin_test("copy_error_meets_write");
+    clear_copy_flags();
+    model.set_context(5, '{1'b1, 8'h15, 16'h0155, model.allocate_table()});
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(ctx_root_address(5), {4'h0, model.contexts[5].root});
+    reg_write(ctx_id_address(5), {1'b1, 7'h0, 8'h15, 16'h0155});
+    expect_copy_flags(32'h200, 1, 0, "after a CTX_ID write found a single error");
+    reg_write(REG_STATUS, 32'h200);
+    expect_context(5, "after a CTX_ID write merged a corrected word");
+    expect_copy_flags(32'h0, 1, 0, "after reads of a merged word");
+    walk_under(5, 0);
+    end_test();
   endtask
 
   // A mismatch lands within a few edges of a CTX_ROOT write reaching the copies. The upset of
@@ -2624,6 +2814,13 @@
     for (int i = 0; i < 12; i++) pages.push_back(new_page(i % 3, 15, 0, 0, i));
     foreach (pages[i]) background_pool.push_back(pages[i]);
 
+    // Errors in the register copy, which the reset must leave unreported. CTRL is written last,
+    // because every other access would find its error and write it back.
+    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
+    reg_write(ctx_root_address(4), {4'h0, model.allocate_table()});
+    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
+    reg_write(REG_CTRL, 32'h3);
+
     // rst_n with four walks outstanding and reads slower than the sweep
     axi_latency_min = 700;
     axi_latency_max = 800;
@@ -2639,12 +2836,15 @@
     // A request in the first cycle after the reset finds the context table cleared.
     send(0, pages[0]);
     send(1, pages[1]);
+    expect_clean_reset("after rst_n");
     wait_ports_ready();
     drain();
     axi_latency_min = 4;
     axi_latency_max = 24;
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after rst_n");
     reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h0, "CTX_ID(0) after rst_n");
+    expect_context(4, "after rst_n");
+    expect_clean_reset("after reads of copy words that held errors before rst_n");
     restore_contexts();
     foreach (pages[i]) send(i % 2, same_page(pages[i]));
     drain();
@@ -2735,6 +2935,7 @@
     tap_shift_dr(12, 32'h0, data);
     if (data[1:0] !== 2'b10) miss($sformatf("MBIST_STATUS reads %03h just after the second start", data[11:0]));
     assert_rst_n(8);
+    expect_clean_reset("after rst_n during the memory test");
     wait_ports_ready();
     tap_shift_dr(12, 32'h0, data);
     if (data[1:0] !== 2'b00) miss($sformatf("MBIST_STATUS reads %03h after rst_n stopped the test", data[11:0]));
@@ -3418,6 +3619,7 @@
     @(negedge cfg_clk);
     #2.2;
     cfg_rst_n = 1'b1;
+    expect_clean_reset("after the power-up reset");
     wait_ports_ready();
 
     case (test_name)
