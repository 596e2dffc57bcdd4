diff -ru a/rtl/pwe_csr.sv b/rtl/pwe_csr.sv
--- a/rtl/pwe_csr.sv
+++ b/rtl/pwe_csr.sv
@@ -172,11 +172,32 @@
   logic [EVENTS-1:0]  counter_hit;
   logic               table_access;
   logic               last_word;
+  static_cfg_t        commit_fields;
+  logic               cells_in_range;
+  logic               sdu_in_range;
+  logic               out_of_range;
+  logic               range_refused;
 
   assign engine_index = engine_of(access_addr[14:4], ENGINE_BITS);
   assign table_access = access_addr[17:16] == 2'b01;
   assign last_word = access_addr[3:2] == 2'd3;
 
+  // A commit of mode 1 or 2 needs a cell count of 1 to 28, one of mode 3 an SDU limit of 1
+  // to 192. Such a commit is refused here and never reaches an engine.
+  assign commit_fields = static_cfg_t'({96'd0, access_wdata});
+  assign cells_in_range = (commit_fields.cell_count != 5'd0) & (commit_fields.cell_count <= 5'(CELL_MAX));
+  assign sdu_in_range = (commit_fields.sdu_max != 8'd0) & (commit_fields.sdu_max <= 8'(SDU_CELL_MAX));
+
+  always_comb begin
+    case (commit_fields.mode)
+      MODE_N_TO_ONE, MODE_ONE_TO_ONE: out_of_range = ~cells_in_range;
+      MODE_SDU: out_of_range = ~sdu_in_range;
+      default: out_of_range = 1'b0;
+    endcase
+  end
+
+  assign range_refused = table_access & ~access_addr[15] & access_write & last_word & out_of_range;
+
   always_ff @(posedge clk) begin
     for (int engine = 0; engine < ENGINES; engine++) begin
       engine_hit[engine] <= engine_index == 3'(engine);
@@ -185,8 +206,8 @@
     state_table <= access_addr[15];
     word <= access_addr[3:2];
     to_staging <= table_access & ~access_addr[15] & access_write & ~last_word;
-    refused <= table_access & access_addr[15] & access_write & ~last_word;
-    to_engine <= table_access & ~(access_write & ~last_word);
+    refused <= (table_access & access_addr[15] & access_write & ~last_word) | range_refused;
+    to_engine <= table_access & ~(access_write & ~last_word) & ~range_refused;
     id_hit <= access_addr == REG_ID;
     status_hit <= access_addr == REG_STATUS;
     free_slots_hit <= access_addr == REG_FREE_SLOTS;
diff -ru a/rtl/pwe_pkg.sv b/rtl/pwe_pkg.sv
--- a/rtl/pwe_pkg.sv
+++ b/rtl/pwe_pkg.sv
@@ -107,7 +107,7 @@
   localparam logic [17:0] REG_COUNTERS    = 18'h00040;  // EVENTS counters, 4 bytes apart
   localparam logic [17:0] TABLE_STATIC    = 18'h10000;  // VC * 16 + word * 4
   localparam logic [17:0] TABLE_STATE     = 18'h18000;  // VC * 16 + word * 4
-  localparam logic [31:0] ID_VALUE        = 32'h5057_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h5057_0101;
 
   // VC TO ENGINE
   // The engine is the VC's low field XORed with every other field of the same width, so
