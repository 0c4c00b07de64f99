--- a/model/vault_model_pkg.sv
+++ b/model/vault_model_pkg.sv
@@ -17,6 +17,11 @@
   localparam bit [7:0] KIND_DATA = 8'h01;
   localparam bit [7:0] KIND_MANIFEST = 8'h02;
 
+  // REGISTER VALUES
+  localparam bit [7:0] VERSION = 8'd2;
+  localparam bit [31:0] ID_VALUE = {16'h5645, VERSION, 8'(CHANNELS)};
+  localparam bit [4:0] IRQ_BITS = 5'h1F;  // implemented bits of IRQ_STATUS and IRQ_ENABLE
+
   // SEC-DED COLUMNS
   function automatic bit [511:0] build_column_codes();
     bit [511:0] codes;
@@ -298,6 +303,11 @@
       return result;
     endfunction
 
+    // IRQ_STATUS bits set by the end of a vault
+    static function bit [4:0] vault_irq(bit complete);
+      return {!complete, 4'b0001};
+    endfunction
+
     // BUDGET
     static function bit [39:0] group_cost(bit [31:0] line_cost, bit [31:0] program_cost);
       bit [39:0] per_page;
