--- a/model/pwe_model.sv
+++ b/model/pwe_model.sv
@@ -7,6 +7,9 @@
 
   localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
+  localparam logic [31:0] ID_REVISION = 32'h5057_0101;
+  localparam int COUNT_LIMIT = 28;        // largest cell_count a commit may write
+  localparam int SDU_LIMIT = 192;         // largest sdu_max a commit may write
 
   localparam int ITEM_CELL = 0;
   localparam int ITEM_CLOSE = 1;
@@ -194,9 +197,21 @@
              old_cfg.sdu_max != new_cfg.sdu_max;
     endfunction
 
+    // Range check of the written word 3, for the fields that its mode uses
+    function bit commit_refused(static_cfg_t cfg);
+      case (cfg.mode)
+        MODE_N_TO_ONE, MODE_ONE_TO_ONE: return cfg.cell_count < 1 || cfg.cell_count > COUNT_LIMIT;
+        MODE_SDU: return cfg.sdu_max < 1 || cfg.sdu_max > SDU_LIMIT;
+        default: return 0;
+      endcase
+    endfunction
+
     function void commit(int vc, static_cfg_t new_cfg, longint cycle);
       pwe_vc_state state;
       static_cfg_t old_cfg;
+      if (commit_refused(new_cfg)) begin
+        return;
+      end
       state = vcs[vc];
       old_cfg = state.cfg;
       if (closing_change(old_cfg, new_cfg)) begin
