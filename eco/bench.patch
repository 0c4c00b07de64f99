--- a/tb/vault_bench_pkg.sv
+++ b/tb/vault_bench_pkg.sv
@@ -24,7 +24,6 @@
   localparam bit [11:0] ADDR_MARK_COUNT = 12'h048;
   localparam bit [11:0] ADDR_CORRECTED_COUNT = 12'h04C;
   localparam bit [11:0] ADDR_UNCORRECTABLE_COUNT = 12'h050;
-  localparam bit [31:0] ID_VALUE = 32'h5645_0104;
 
   // STATES AND FLAGS
   localparam int STATE_IDLE = 0;
@@ -35,10 +34,11 @@
   localparam bit [31:0] CONTROL_ARM = 32'h1;
   localparam bit [31:0] CONTROL_CLEAR = 32'h2;
   localparam bit [31:0] CONTROL_RESTORE = 32'h4;
-  localparam bit [3:0] IRQ_VAULT_DONE = 4'b0001;
-  localparam bit [3:0] IRQ_RESTORE_DONE = 4'b0010;
-  localparam bit [3:0] IRQ_RESTORE_ERROR = 4'b0100;
-  localparam bit [3:0] IRQ_CLEAR_DONE = 4'b1000;
+  localparam bit [4:0] IRQ_VAULT_DONE = 5'b00001;
+  localparam bit [4:0] IRQ_RESTORE_DONE = 5'b00010;
+  localparam bit [4:0] IRQ_RESTORE_ERROR = 5'b00100;
+  localparam bit [4:0] IRQ_CLEAR_DONE = 5'b01000;
+  localparam bit [4:0] IRQ_VAULT_TRUNCATED = 5'b10000;
   localparam int CAUSE_CRC = 1;
   localparam int CAUSE_HEADER = 2;
   localparam int CAUSE_SEQUENCE = 3;
@@ -95,6 +95,8 @@
     bit dir_uncertain [int];                // regions that a stopped clear may have left set
     longint marks_accepted;
     real run_limit_ns;
+    int irq_hold;                           // level that ctl_irq must keep, -1 for none
+    string irq_hold_reason;
 
     function new(virtual vault_bench_if bus_handle);
       bus = bus_handle;
@@ -371,10 +373,10 @@
 
     // IRQ WAIT
     // Enables the bits asked for, waits for ctl_irq, and clears what it finds.
-    task wait_irq(input bit [3:0] mask, input real timeout_ns, output bit [3:0] seen);
+    task wait_irq(input bit [4:0] mask, input real timeout_ns, output bit [4:0] seen);
       real deadline;
       bit [31:0] value;
-      reg_write(ADDR_IRQ_ENABLE, {28'd0, mask});
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, mask});
       deadline = $realtime + timeout_ns;
       while (bus.ctl_irq !== 1'b1) begin
         @(posedge bus.sample_ctl);
@@ -384,14 +386,14 @@
                                beats_taken[2], beats_taken[3], bus.dfi_cke));
           reg_read(ADDR_STATUS, value);
           bench_note($sformatf("STATUS %08h", value));
-          fatal($sformatf("no interrupt for IRQ bits %04b within %0.0f ns", mask, timeout_ns));
+          fatal($sformatf("no interrupt for IRQ bits %05b within %0.0f ns", mask, timeout_ns));
         end
       end
       reg_read(ADDR_IRQ_STATUS, value);
-      seen = value[3:0] & mask;
-      if (seen == 4'd0)
-        bench_fail($sformatf("ctl_irq high with IRQ_STATUS %08h and enables %04b", value, mask));
-      reg_write(ADDR_IRQ_STATUS, {28'd0, seen});
+      seen = value[4:0] & mask;
+      if (seen == 5'd0)
+        bench_fail($sformatf("ctl_irq high with IRQ_STATUS %08h and enables %05b", value, mask));
+      reg_write(ADDR_IRQ_STATUS, {27'd0, seen});
       reg_write(ADDR_IRQ_ENABLE, 32'd0);
       ctl_cycles(2);
       if (bus.ctl_irq !== 1'b0)
@@ -443,7 +445,7 @@
 
     // DIRECTORY CLEAR
     task clear_directory(input bit expect_abort);
-      bit [3:0] seen;
+      bit [4:0] seen;
       bit [31:0] status;
       reg_write(ADDR_CONTROL, CONTROL_CLEAR);
       wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
@@ -517,8 +519,12 @@
     endtask
 
     task finish_vault(input real timeout_ns);
-      bit [3:0] seen;
+      bit [4:0] seen;
       wait_irq(IRQ_VAULT_DONE, timeout_ns, seen);
+      after_vault_done();
+    endtask
+
+    task after_vault_done();
       if (bus.power_fail_drive) begin
         @(posedge bus.sample_core);
         bus.power_fail_drive = 1'b0;
@@ -540,7 +546,8 @@
     // Marks before the cutoff must be dumped, later ones may be. must_dump and must_not_dump
     // name regions whose word the walker had or had not yet read when they were marked.
     task check_vault(input budget_t budget, input real cutoff, input bit rewinds, input bit check_counters,
-                               input int must_dump [$], input int must_not_dump [$], output int dumped [$]);
+                               input int must_dump [$], input int must_not_dump [$], output int dumped [$],
+                               input bit check_irq = 1'b1);
       vault_page first_copy [bit [31:0]];
       vault_page manifest;
       vault_page plan [$];
@@ -556,6 +563,7 @@
       int available;
       bit complete;
       bit [7:0] flags;
+      bit [4:0] irq;
       int known;
 
       dumped.delete();
@@ -696,6 +704,14 @@
       reg_expect(ADDR_FIRST_SEQ, budget.seq_base, '1, "FIRST_SEQ");
       reg_expect(ADDR_LAST_SEQ, budget.seq_base + pages - 32'd1, '1, "LAST_SEQ");
       reg_expect(ADDR_CONTROL, 32'd0, 32'h1, "CONTROL.ARM after a vault");
+      if (check_irq) begin
+        irq = vault_model::vault_irq(complete);
+        reg_read(ADDR_IRQ_STATUS, value);
+        if (value[4] != irq[4])
+          bench_fail($sformatf("IRQ_STATUS %08h after a vault whose manifest has complete %0d", value, complete));
+        if (value[4])
+          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
+      end
       reg_read(ADDR_ENERGY_LEFT, value);
       if (!rewinds && value !== energy_left)
         bench_fail($sformatf("ENERGY_LEFT %08h, expected %08h", value, energy_left));
@@ -785,7 +801,7 @@
     // The CLEAR write and the first action leave the same bench edge, so each action keeps its
     // place relative to the command from run to run.
     task clear_with_actions(input mark_action_t actions [$], output bit aborted);
-      bit [3:0] seen;
+      bit [4:0] seen;
       bit [31:0] status;
       @(posedge bus.sample_ctl);
       #0.5;
@@ -864,6 +880,9 @@
         if (!seen[offset])
           bench_fail($sformatf("page %08h counted by the manifest never arrived whole", budget.seq_base + offset));
       reg_expect(ADDR_STATUS, {26'd0, 1'b0, 1'b0, 4'(STATE_VAULT_DONE)}, 32'h2F, "STATUS after a rewound close");
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, {27'd0, IRQ_VAULT_TRUNCATED},
+                 "VAULT_TRUNCATED after a rewound close");
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
       reg_expect(ADDR_PAGES_WRITTEN, pages, '1, "PAGES_WRITTEN after a rewound close");
       reg_expect(ADDR_FIRST_SEQ, budget.seq_base, '1, "FIRST_SEQ after a rewound close");
       reg_expect(ADDR_LAST_SEQ, budget.seq_base + pages - 1, '1, "LAST_SEQ after a rewound close");
@@ -1218,7 +1237,7 @@
       budget.line_cost = 32'd1;
       budget.program_cost = 32'd100;
       budget.seq_base = 32'h0000_5004 + 32'(channel);
-      reg_write(ADDR_IRQ_STATUS, 32'hF);
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
       ready_low_until[channel] = 1.0e12;
       start_vault(budget, 1'b0);
       for (int hold = 0; hold < 2; hold++) begin
@@ -1239,7 +1258,7 @@
         if (status[3:0] != 4'd4)
           bench_fail($sformatf("state %0d with the manifest held on channel %0d after %0d beats, expected CLOSING",
                                status[3:0], channel, beats_taken[channel]));
-        reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_VAULT_DONE}, "VAULT_DONE before the manifest's last beat");
+        reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_VAULT_DONE}, "VAULT_DONE before the manifest's last beat");
         if (bus.dfi_cke !== 1'b1)
           bench_fail("DRAM put into self-refresh before the manifest's last beat");
       end
@@ -1436,7 +1455,7 @@
     // Waits for the end of a restore and checks every DRAM write against the pages that must be written.
     task finish_restore(input vault_page written [$], input int cause, input bit [31:0] page_number,
                                   input real timeout_ns, input bit rewrites);
-      bit [3:0] seen;
+      bit [4:0] seen;
       bit [31:0] status;
       vault_page by_line [bit [19:0]];
       bit [31:0] count [bit [19:0]];
@@ -1940,7 +1959,7 @@
     task run_clear();
       int dumped [$];
       int none [$];
-      bit [3:0] seen;
+      bit [4:0] seen;
       bit [31:0] status;
       budget_t budget;
       int region_abort;
@@ -1995,7 +2014,7 @@
       reg_write(ADDR_CONTROL, CONTROL_CLEAR);
       finish_vault(200000.0);
       check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped);
-      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_CLEAR_DONE}, "CLEAR_DONE after a clear written during a vault");
+      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_CLEAR_DONE}, "CLEAR_DONE after a clear written during a vault");
 
       // POWER FAIL STOPS A CLEAR AND STARTS THE VAULT
       budget.energy = 32'd0;
@@ -2017,11 +2036,11 @@
 
       // CLEAR AND RESTORE TOGETHER START THE CLEAR ONLY
       bus.cke_seen_high = 1'b0;
-      reg_write(ADDR_IRQ_STATUS, 32'hF);
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
       reg_write(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_RESTORE);
       wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
       core_cycles(100);
-      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR}, "IRQ after CLEAR with RESTORE");
+      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR}, "IRQ after CLEAR with RESTORE");
       if (bus.cke_seen_high)
         bench_fail("restore started by CONTROL with CLEAR and RESTORE set");
       forget_directory(1'b0);
@@ -2098,7 +2117,7 @@
       reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS after reset");
       reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after reset");
       clear_directory(1'b0);
-      reg_write(ADDR_IRQ_STATUS, 32'hF);
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
 
       // READ AND WRITE EVERY RW REGISTER
       writable = '{ADDR_ENERGY, ADDR_RESERVE, ADDR_LINE_COST, ADDR_PROGRAM_COST, ADDR_SEQ_BASE, ADDR_RESTORE_FIRST,
@@ -2116,7 +2135,7 @@
       end
       write_order = -1;
       reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-      reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, '1, "IRQ_ENABLE unlisted bits");
+      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS}, '1, "IRQ_ENABLE unlisted bits");
       reg_write(ADDR_IRQ_ENABLE, 32'd0);
       reg_write(ADDR_CONTROL, 32'hFFFF_FFF9);
       reg_expect(ADDR_CONTROL, 32'h1, '1, "CONTROL with ARM and unlisted bits");
@@ -2174,23 +2193,23 @@
       reg_expect(ADDR_CONTROL, 32'd0, 32'h6, "CONTROL command bits read 0");
       reg_read(ADDR_STATUS, value);
       ctl_cycles(600);
-      reg_expect(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after a clear");
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after a clear");
       reg_write(ADDR_IRQ_STATUS, 32'd0);
-      axi_write(ADDR_IRQ_STATUS, 32'hF, 4'b1110, response);
-      reg_expect(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after writes that must not clear");
+      axi_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS}, 4'b1110, response);
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after writes that must not clear");
 
       // INTERRUPT OUTPUT
       if (bus.ctl_irq !== 1'b0)
         bench_fail("ctl_irq high with no enable");
-      reg_write(ADDR_IRQ_ENABLE, {28'd0, IRQ_VAULT_DONE | IRQ_RESTORE_DONE});
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_RESTORE_DONE | IRQ_VAULT_TRUNCATED});
       ctl_cycles(3);
       if (bus.ctl_irq !== 1'b0)
         bench_fail("ctl_irq high for a bit that is not set");
-      reg_write(ADDR_IRQ_ENABLE, {28'd0, IRQ_CLEAR_DONE});
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_CLEAR_DONE});
       ctl_cycles(3);
       if (bus.ctl_irq !== 1'b1)
         bench_fail("ctl_irq low with CLEAR_DONE set and enabled");
-      reg_write(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE});
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE});
       ctl_cycles(3);
       if (bus.ctl_irq !== 1'b0)
         bench_fail("ctl_irq high after CLEAR_DONE was cleared");
@@ -2257,10 +2276,10 @@
       previous = 32'hF;
       outcomes = 2'b00;
       for (int offset = 0; offset < 12; offset++) begin
-        reg_write(ADDR_IRQ_STATUS, 32'hF);
+        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
         reg_write(ADDR_CONTROL, CONTROL_CLEAR);
         ctl_cycles(250 + offset);
-        reg_write(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE});
+        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE});
         ctl_cycles(30);
         reg_read(ADDR_IRQ_STATUS, value);
         if (value[3] && !previous[3])
@@ -2338,7 +2357,7 @@
       write_budget(budget);
 
       // CLK_CTL RESET ALONE, THEN A READ IN THE FIRST CYCLE
-      reg_write(ADDR_IRQ_ENABLE, 32'h5);
+      reg_write(ADDR_IRQ_ENABLE, 32'h15);
       @(posedge bus.sample_ctl);
       pulse_resets(1'b0, 1'b1, 1'b0, 8);
       axi_read(ADDR_ID, value, response);
@@ -2402,7 +2421,7 @@
           reg_read(ADDR_STATUS, status);
           if (status[3:0] != STATE_IDLE || status[6])
             bench_fail($sformatf("STATUS %08h after a reset at offset %0d of a command", status, offset));
-          reg_write(ADDR_IRQ_STATUS, 32'hF);
+          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
           if (target == 1)
             write_budget(budget);
         end
@@ -2426,7 +2445,7 @@
       drain_marks();
       core_cycles(800);
       reg_expect(ADDR_ENERGY, budget.energy, '1, "ENERGY after the clk_core reset");
-      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_CLEAR_DONE}, "clear written during the clk_core reset");
+      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_CLEAR_DONE}, "clear written during the clk_core reset");
       reg_expect(ADDR_MARK_COUNT, 32'd1, '1, "MARK_COUNT for marks on the first three edges");
       kept_region = 16'h9003;
 
@@ -2530,6 +2549,363 @@
         bench_fail("the clk_nand reset in restore cut no page");
     endtask
 
+    // INTERRUPT OUTPUT CHECKS
+    task irq_watch();
+      forever begin
+        @(posedge bus.sample_ctl);
+        if (irq_hold >= 0 && bus.ctl_irq !== 1'(irq_hold)) begin
+          bench_fail($sformatf("ctl_irq %b %s", bus.ctl_irq, irq_hold_reason));
+          irq_hold = -1;
+        end
+      end
+    endtask
+
+    function void hold_irq(int level, string reason);
+      irq_hold = level;
+      irq_hold_reason = reason;
+    endfunction
+
+    task wait_irq_level(input bit level, input real timeout_ns, input string what);
+      real deadline;
+      deadline = $realtime + timeout_ns;
+      while (bus.ctl_irq !== level) begin
+        @(posedge bus.sample_ctl);
+        if ($realtime > deadline)
+          fatal($sformatf("ctl_irq not %0d within %0.0f ns: %s", level, timeout_ns, what));
+      end
+    endtask
+
+    // A write after which ctl_irq must take the given level one clk_ctl cycle after the write
+    // takes effect, and not before.
+    task irq_after_write(input bit [11:0] address, input bit [31:0] data, input bit level, input string what);
+      bit [1:0] response;
+      bit written;
+      longint irq_edge;
+      int after;
+      if (bus.ctl_irq === level)
+        bench_fail($sformatf("%s: ctl_irq already %0d before the write", what, level));
+      irq_edge = -1;
+      written = 1'b0;
+      fork
+        begin
+          axi_write(address, data, 4'hF, response);
+          written = 1'b1;
+        end
+        begin
+          after = 0;
+          while (irq_edge < 0 && after < 16) begin
+            @(posedge bus.sample_ctl);
+            if (bus.ctl_irq === level)
+              irq_edge = bus.ctl_cycle;
+            else if (written)
+              after++;
+          end
+        end
+      join
+      if (response !== 2'b00)
+        bench_fail($sformatf("%s: write of %03h answered %0d", what, address, response));
+      if (irq_edge < 0)
+        bench_fail($sformatf("%s: ctl_irq did not go to %0d", what, level));
+      else if (irq_edge != write_response_edge + 1)
+        bench_fail($sformatf("%s: ctl_irq went to %0d %0d cycles after the write took effect, expected 1", what, level,
+                             irq_edge - write_response_edge));
+    endtask
+
+    // Reads IRQ_STATUS until VAULT_DONE shows, and returns that read.
+    task poll_vault_done(input real timeout_ns, output bit [31:0] value);
+      real deadline;
+      deadline = $realtime + timeout_ns;
+      do begin
+        reg_read(ADDR_IRQ_STATUS, value);
+        if ($realtime > deadline)
+          fatal($sformatf("VAULT_DONE not set within %0.0f ns", timeout_ns));
+      end while (!value[0]);
+    endtask
+
+    // TRUNCATING BUDGETS
+    // The first check fails, so a vault with a dirty region sends a truncated manifest alone.
+    function budget_t failing_budget(bit [31:0] seq_base);
+      budget_t budget;
+      budget.energy = 32'd300;
+      budget.reserve = 32'd50;
+      budget.line_cost = 32'd1;
+      budget.program_cost = 32'd100;
+      budget.seq_base = seq_base;
+      return budget;
+    endfunction
+
+    function budget_t one_group_budget(bit [31:0] seq_base);
+      budget_t budget;
+      budget.reserve = 32'd1000;
+      budget.line_cost = 32'd1;
+      budget.program_cost = 32'd10;
+      budget.energy = 32'(vault_model::group_need(budget.reserve, budget.line_cost, budget.program_cost));
+      budget.seq_base = seq_base;
+      return budget;
+    endfunction
+
+    // COMPLETE VAULT
+    // Both vault bits are enabled. Clearing VAULT_DONE must then drop ctl_irq, which it would not
+    // with VAULT_TRUNCATED set.
+    task complete_vault_irq(input budget_t budget);
+      int dumped [$];
+      int none [$];
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_VAULT_TRUNCATED});
+      start_vault(budget, 1'b0);
+      wait_irq_level(1'b1, 300000.0, "end of a complete vault");
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, vault_model::vault_irq(1'b1)}, '1, "IRQ_STATUS after a complete vault");
+      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE}, 1'b0, "VAULT_DONE cleared after a complete vault");
+      reg_write(ADDR_IRQ_ENABLE, 32'd0);
+      after_vault_done();
+      reg_expect(ADDR_STATUS, 32'h20, 32'h20, "MANIFEST_COMPLETE of a vault planned complete");
+      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped);
+    endtask
+
+    // W1C AGAINST THE SET OF VAULT_TRUNCATED
+    // A vault of the manifest alone ends a nearly fixed number of clk_ctl cycles after power_fail
+    // rises, as only the clk_nand crossings move it. The first trial measures that delay with no
+    // write, and each later one aims a W1C of bit 4 alone at an offset from it. With VAULT_DONE
+    // alone enabled, its set edge is one cycle before ctl_irq rises, and bit 4 must survive every
+    // write that takes effect at that edge or before it.
+    task scenario_truncated_w1c();
+      budget_t budget;
+      bit [31:0] value;
+      bit expected;
+      longint start_edge;
+      longint done_edge;
+      longint write_edge;
+      longint delay;
+      int hits;
+      int trials;
+      int dumped [$];
+      int none [$];
+      scenario("truncated_w1c");
+      delay = -1;
+      hits = 0;
+      trials = 0;
+      for (int trial = 0; trial < 11; trial++) begin
+        int offset;
+        offset = (trial + 4) % 5 - 2;
+        budget = failing_budget(32'h0000_8000 + 32'(trial));
+        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
+        reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE});
+        write_budget(budget);
+        read_seq_base = budget.seq_base;
+        clear_sink_state();
+        reg_write(ADDR_CONTROL, CONTROL_ARM);
+
+        @(posedge bus.sample_ctl);
+        bus.power_fail_drive = 1'b1;
+        pins_now();
+        power_fail_time = $realtime;
+        start_edge = bus.ctl_cycle;
+        write_edge = -1;
+        done_edge = -1;
+        fork
+          if (delay >= 0) begin
+            while (bus.ctl_cycle < start_edge + delay + offset - 3)
+              @(posedge bus.sample_ctl);
+            #1.0;
+            write_order = 0;
+            reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
+            write_order = -1;
+            write_edge = write_response_edge;
+          end
+          begin
+            wait_irq_level(1'b1, 100000.0, "end of a vault of the manifest alone");
+            done_edge = bus.ctl_cycle - 1;
+          end
+        join
+        after_vault_done();
+        check_vault(budget, power_fail_time, 1'b0, 1'b0, none, none, dumped, 1'b0);
+
+        reg_read(ADDR_IRQ_STATUS, value);
+        if (delay < 0) begin
+          delay = done_edge - start_edge;
+          expected = 1'b1;
+          bench_note($sformatf("VAULT_DONE %0d clk_ctl cycles after power_fail, no write", delay));
+        end else begin
+          trials++;
+          expected = write_edge <= done_edge;
+          if (write_edge == done_edge)
+            hits++;
+          bench_note($sformatf("VAULT_DONE %0d cycles after power_fail, W1C %0d cycles from it, VAULT_TRUNCATED %0d",
+                               done_edge - start_edge, write_edge - done_edge, value[4]));
+        end
+        if (!value[0])
+          bench_fail($sformatf("IRQ_STATUS %08h after a truncated vault lacks VAULT_DONE", value));
+        if (value[4] != expected)
+          bench_fail($sformatf("VAULT_TRUNCATED %0d with its W1C %0d cycles from the set, expected %0d", value[4],
+                               write_edge - done_edge, expected));
+      end
+      bench_note($sformatf("W1C of VAULT_TRUNCATED in the cycle of its set: %0d of %0d trials", hits, trials));
+      if (hits == 0)
+        bench_fail("no W1C of VAULT_TRUNCATED took effect in the cycle of its set");
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
+      reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    endtask
+
+    // VAULT_TRUNCATED AND ITS ENABLE
+    task run_truncated_irq();
+      bit [31:0] value;
+      bit [1:0] response;
+      int dumped [$];
+      int none [$];
+      budget_t budget;
+      bench_start(1'b1);
+
+      // REGISTER BITS
+      reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
+      reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after reset");
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED});
+      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE with bit 4 alone");
+      axi_write(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'b1110, response);
+      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE after a write without its strobe");
+      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFEF);
+      reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, '1, "IRQ_ENABLE with bit 4 written 0");
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
+      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after a W1C of every bit");
+      if (bus.ctl_irq !== 1'b0)
+        bench_fail("ctl_irq high with IRQ_STATUS clear");
+      reg_write(ADDR_IRQ_ENABLE, 32'd0);
+
+      // COMPLETE VAULTS NEVER SET IT
+      // the manifest alone from an empty directory with no energy, then a region with ample energy
+      budget = failing_budget(32'h0000_6000);
+      budget.energy = 32'd0;
+      complete_vault_irq(budget);
+      queue_mark(vault_model::region_of(1, 9'h033, 12));
+      drain_marks();
+      complete_vault_irq(ample_budget(32'h0000_6100));
+
+      // A TRUNCATED VAULT SETS IT WITH VAULT_DONE
+      // Bits 1 to 3 are enabled but never set, so ctl_irq must stay low with bit 4 set.
+      queue_mark(vault_model::region_of(0, 9'h002, 9));
+      drain_marks();
+      budget = one_group_budget(32'h0000_6200);
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR | IRQ_CLEAR_DONE});
+      hold_irq(0, "with VAULT_TRUNCATED and VAULT_DONE disabled");
+      start_vault(budget, 1'b0);
+      poll_vault_done(200000.0, value);
+      if (value[4:0] != vault_model::vault_irq(1'b0))
+        bench_fail($sformatf("IRQ_STATUS %08h at the first read with VAULT_DONE of a truncated vault", value));
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
+      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED});
+      ctl_cycles(4);
+      hold_irq(-1, "");
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_STATUS after VAULT_DONE was cleared");
+
+      // ITS ENABLE DRIVES CTL_IRQ ONE CYCLE LATER
+      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS}, 1'b1, "VAULT_TRUNCATED enabled");
+      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED disabled");
+      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b1, "VAULT_TRUNCATED alone enabled");
+
+      // WRITES THAT MUST NOT CLEAR IT, THEN ITS W1C
+      hold_irq(1, "after writes that must not clear VAULT_TRUNCATED");
+      axi_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 4'b1110, response);
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED});
+      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFE0);
+      ctl_cycles(3);
+      hold_irq(-1, "");
+      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "VAULT_TRUNCATED after writes that must not clear it");
+      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED cleared");
+      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the W1C of VAULT_TRUNCATED");
+      reg_write(ADDR_IRQ_ENABLE, 32'd0);
+      after_vault_done();
+      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped, 1'b0);
+      if (dumped.size() != 1)
+        bench_fail($sformatf("vault of one group dumped %0d regions", dumped.size()));
+
+      scenario_truncated_w1c();
+    endtask
+
+    // CLK_CTL RESET IN A TRUNCATED VAULT
+    // Bit 4 and its enable are set before each reset, so the reset must clear both. The first
+    // reset falls in the first data pages and the second in the manifest. The accesses after each
+    // reset are presented so that their handshakes come at the first edge that may take them.
+    task run_truncated_reset();
+      bit [31:0] value;
+      bit [31:0] status;
+      bit [1:0] read_code;
+      bit [1:0] write_code;
+      longint release_edge;
+      int dumped [$];
+      int none [$];
+      int channel;
+      budget_t budget;
+      real cutoff;
+      bench_start(1'b1);
+      queue_mark(vault_model::region_of(0, 9'h000, 3));
+      queue_mark(vault_model::region_of(2, 9'h064, 7));
+      drain_marks();
+
+      // BIT 4 SET AND ENABLED
+      budget = failing_budget(32'h0000_7000);
+      start_vault(budget, 1'b0);
+      poll_vault_done(100000.0, value);
+      if (value[4:0] != vault_model::vault_irq(1'b0))
+        bench_fail($sformatf("IRQ_STATUS %08h after a truncated vault", value));
+      after_vault_done();
+      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped, 1'b0);
+      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
+      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b1, "VAULT_TRUNCATED enabled");
+
+      for (int place = 0; place < 2; place++) begin
+        budget = one_group_budget(32'h0000_7100 + 32'h100 * place);
+        channel = int'(budget.seq_base % CHANNELS);
+        start_vault(budget, 1'b0);
+        cutoff = power_fail_time + 14.0 * core_period;
+        while (beats_taken[channel] < 300 + place * PAGE_BEATS)
+          nand_cycles(10);
+        reg_read(ADDR_STATUS, status);
+        if (status[3:0] != 4'(3 + place))
+          bench_fail($sformatf("state %0d before the clk_ctl reset, expected %0d", status[3:0], 3 + place));
+        if (bus.ctl_irq !== 1'b1)
+          bench_fail("ctl_irq low before the clk_ctl reset with VAULT_TRUNCATED set and enabled");
+
+        // RESET, THEN A READ AND A WRITE IN THE FIRST CYCLE
+        // Both are queued after the first edge, so that their valids rise just after the second
+        // edge, at which the reset ends.
+        @(posedge bus.sample_ctl);
+        pulse_resets(1'b0, 1'b1, 1'b0, 8);
+        release_edge = bus.ctl_cycle;
+        @(posedge bus.sample_ctl);
+        #1.0;
+        write_order = 0;
+        fork
+          axi_read(ADDR_IRQ_ENABLE, value, read_code);
+          axi_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 4'hF, write_code);
+        join
+        write_order = -1;
+        bench_note($sformatf("read and write of IRQ_ENABLE taken %0d and %0d clk_ctl edges after rst_ctl_n rose",
+                             read_accept_edge - release_edge, write_accept_edge - release_edge));
+        if (read_code !== 2'b00 || write_code !== 2'b00)
+          bench_fail($sformatf("first accesses after the clk_ctl reset answered %0d and %0d", read_code, write_code));
+        if (read_accept_edge <= write_accept_edge + 1 && value !== 32'd0)
+          bench_fail($sformatf("IRQ_ENABLE %08h in the first cycle after the clk_ctl reset", value));
+        hold_irq(0, "after the clk_ctl reset, before the vault ends");
+        reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the clk_ctl reset");
+        reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE written after the clk_ctl reset");
+        reg_expect(ADDR_ENERGY, 32'd0, '1, "ENERGY after the clk_ctl reset");
+        reg_read(ADDR_STATUS, status);
+        if (status[3:0] != 4'(3 + place))
+          bench_fail($sformatf("state %0d after the clk_ctl reset, expected %0d", status[3:0], 3 + place));
+        hold_irq(-1, "");
+
+        // THE VAULT GOES ON AND ITS END SETS BIT 4 AGAIN
+        wait_irq_level(1'b1, 200000.0, "end of the vault across the clk_ctl reset");
+        reg_expect(ADDR_STATUS, STATE_VAULT_DONE, 32'h2F, "STATUS once ctl_irq rose");
+        reg_expect(ADDR_IRQ_STATUS, {27'd0, vault_model::vault_irq(1'b0)}, '1, "IRQ_STATUS after the vault");
+        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
+        after_vault_done();
+        check_vault(budget, cutoff, 1'b0, 1'b0, none, none, dumped, 1'b0);
+        if (dumped.size() != 1)
+          bench_fail($sformatf("vault across the clk_ctl reset dumped %0d regions, expected 1", dumped.size()));
+      end
+      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED cleared");
+      reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    endtask
+
     // WATCHDOG
     task watchdog();
       #(run_limit_ns);
@@ -2578,6 +2954,8 @@
       bus.capture_core_drive = 1'b0;
       bus.capture_nand_drive = 1'b0;
       bus.scan_in_drive = '0;
+      irq_hold = -1;
+      irq_hold_reason = "";
       mark_queue.delete();
       dir_first_mark.delete();
       dir_uncertain.delete();
@@ -2606,6 +2984,7 @@
         write_master();
         read_master();
         mark_driver();
+        irq_watch();
         watchdog();
       join_none
       bench_note($sformatf("test %s, clk_core %0.3f ns", test_name, core_period));
@@ -2620,6 +2999,8 @@
         "regs": run_regs();
         "resets": run_resets();
         "nand_resets": run_nand_resets();
+        "truncated_irq": run_truncated_irq();
+        "truncated_reset": run_truncated_reset();
         default: bench_fail($sformatf("unknown test %s", test_name));
       endcase
       finish_bench();
