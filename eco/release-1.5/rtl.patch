diff --git a/rtl/pwe_ahb.sv b/rtl/pwe_ahb.sv
index 881ca54..a5346e7 100644
--- a/rtl/pwe_ahb.sv
+++ b/rtl/pwe_ahb.sv
@@ -126,11 +126,20 @@ module pwe_ahb (
     .gclk    (request_clk)
   );
 
-  // The master holds hwdata through the wait states, so it is still valid at issue.
+  // The master holds hwdata through the wait states, so it is still valid at issue. A write
+  // of seq 0 to the state table goes to the core as seq 1, because a packet numbered 0 would
+  // be read as unsequenced at the far end. Bit 15 of the address marks the state table, and
+  // the core ignores the data of every other state table access.
+  logic        seq_zero;
+  logic [31:0] core_word;
+
+  assign seq_zero = access_addr[15] & (hwdata[31:16] == 16'd0);
+  assign core_word = {hwdata[31:17], hwdata[16] | seq_zero, hwdata[15:0]};
+
   always_ff @(posedge request_clk) begin
     xaddr <= access_addr;
     xwrite <= access_write;
-    xwdata <= hwdata;
+    xwdata <= core_word;
   end
 
   // ANSWER REGISTER
diff --git a/rtl/pwe_pkg.sv b/rtl/pwe_pkg.sv
index 3ffc55d..47b8df0 100644
--- a/rtl/pwe_pkg.sv
+++ b/rtl/pwe_pkg.sv
@@ -107,7 +107,7 @@ package pwe_pkg;
   localparam logic [17:0] REG_COUNTERS    = 18'h00040;  // EVENTS counters, 4 bytes apart
   localparam logic [17:0] TABLE_STATIC    = 18'h10000;  // VC * 16 + word * 4
   localparam logic [17:0] TABLE_STATE     = 18'h18000;  // VC * 16 + word * 4
-  localparam logic [31:0] ID_VALUE        = 32'h5057_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h5057_0102;
 
   // VC TO ENGINE
   // The engine is the VC's low field XORed with every other field of the same width, so
