--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -62,7 +62,7 @@
   input  logic [1:0]  uncorrectable_inc
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5645_0104;
+  localparam logic [31:0] ID_VALUE = 32'h5645_0204;
   localparam logic [3:0]  STATE_RESTORING = 4'd6;
   localparam logic [1:0]  RESP_OKAY = 2'd0;
   localparam logic [1:0]  RESP_SLVERR = 2'd2;
@@ -352,20 +352,25 @@
   logic       write_control;
   logic       write_irq_status;
   logic       write_irq_enable;
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
+  logic       vault_truncated;
 
   assign write_control = write_hit && write_index == REG_CONTROL && w_strobe_q[0];
   assign write_irq_status = write_hit && write_index == REG_IRQ_STATUS && w_strobe_q[0];
   assign write_irq_enable = write_hit && write_index == REG_IRQ_ENABLE && w_strobe_q[0];
 
+  // The manifest status is loaded when the manifest page opens, before the vault's done
+  // event, and holds until the next vault's manifest, so it belongs to the vault reported.
+  assign vault_truncated = taken_flags[1] && !manifest_complete;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       arm <= 1'b0;
       clear_level <= 1'b0;
       restore_level <= 1'b0;
-      irq_status <= 4'd0;
-      irq_enable <= 4'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       ctl_irq <= 1'b0;
     end else begin
       if (taken_flags[0]) begin
@@ -376,9 +381,9 @@
       clear_level <= write_control && w_data_q[1];
       restore_level <= write_control && w_data_q[2];
 
-      irq_status <= (irq_status & ~({4{write_irq_status}} & w_data_q[3:0])) | taken_flags[4:1];
+      irq_status <= (irq_status & ~({5{write_irq_status}} & w_data_q[4:0])) | {vault_truncated, taken_flags[4:1]};
       if (write_irq_enable) begin
-        irq_enable <= w_data_q[3:0];
+        irq_enable <= w_data_q[4:0];
       end
       ctl_irq <= |(irq_status & irq_enable);
     end
@@ -435,8 +440,8 @@
       REG_ID:                  read_value = ID_VALUE;
       REG_CONTROL:             read_value = {31'd0, arm};
       REG_STATUS:              read_value = status_value;
-      REG_IRQ_STATUS:          read_value = {28'd0, irq_status};
-      REG_IRQ_ENABLE:          read_value = {28'd0, irq_enable};
+      REG_IRQ_STATUS:          read_value = {27'd0, irq_status};
+      REG_IRQ_ENABLE:          read_value = {27'd0, irq_enable};
       REG_ENERGY:              read_value = energy;
       REG_RESERVE:             read_value = reserve;
       REG_LINE_COST:           read_value = line_cost;
