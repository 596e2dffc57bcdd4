diff --git a/model/pwe_model.sv b/model/pwe_model.sv
index 626af57..d66f187 100644
--- a/model/pwe_model.sv
+++ b/model/pwe_model.sv
@@ -7,7 +7,7 @@ package pwe_model_pkg;
 
   localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
-  localparam logic [31:0] ID_REVISION = 32'h5057_0101;
+  localparam logic [31:0] ID_REVISION = 32'h5057_0102;
   localparam int COUNT_LIMIT = 28;        // largest cell_count a commit may write
   localparam int SDU_LIMIT = 192;         // largest sdu_max a commit may write
 
@@ -240,8 +240,9 @@ package pwe_model_pkg;
       end
     endfunction
 
+    // A write of 0 stores 1, because 0 would mark an unsequenced packet
     function void set_seq(int vc, int value);
-      vcs[vc].seq = value;
+      vcs[vc].seq = value == 0 ? 1 : value;
     endfunction
 
     // An open SDU that the bench has seen time out
