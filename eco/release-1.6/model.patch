diff --git a/model/pwe_model.sv b/model/pwe_model.sv
index 626af57..6c455cf 100644
--- a/model/pwe_model.sv
+++ b/model/pwe_model.sv
@@ -7,7 +7,7 @@ package pwe_model_pkg;
 
   localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
-  localparam logic [31:0] ID_REVISION = 32'h5057_0101;
+  localparam logic [31:0] ID_REVISION = 32'h5057_0103;
   localparam int COUNT_LIMIT = 28;        // largest cell_count a commit may write
   localparam int SDU_LIMIT = 192;         // largest sdu_max a commit may write
 
@@ -61,7 +61,8 @@ package pwe_model_pkg;
     return pdu;
   endfunction
 
-  // One item of a VC's expected stream: a stored cell, a commit close or a whole SDU
+  // One item of a VC's expected stream: a stored cell, a close by a commit or a refused cell,
+  // or a whole SDU
   class pwe_item;
     int kind;
     byte unsigned data[$];          // stored cell bytes, or the SDU
@@ -120,6 +121,7 @@ package pwe_model_pkg;
     int packets_matched;
     int timer_closes;
     int commit_closes;
+    int refusal_closes;
 
     // INTAKE FRAMING
     int beat_index;
@@ -157,6 +159,7 @@ package pwe_model_pkg;
       packets_matched = 0;
       timer_closes = 0;
       commit_closes = 0;
+      refusal_closes = 0;
     endfunction
 
     function void count(event_t event_index);
@@ -240,8 +243,9 @@ package pwe_model_pkg;
       end
     endfunction
 
+    // A write of 0 stores 1, because 0 would mark an unsequenced packet
     function void set_seq(int vc, int value);
-      vcs[vc].seq = value;
+      vcs[vc].seq = value == 0 ? 1 : value;
     endfunction
 
     // An open SDU that the bench has seen time out
@@ -300,6 +304,15 @@ package pwe_model_pkg;
           pwe_item item;
           if (clp1_refused(header[0])) begin
             count(EV_CLP1_DROP);
+            if (state.open_cells > 0) begin
+              item = new();
+              item.kind = ITEM_CLOSE;
+              item.cfg = state.cfg;
+              item.cycle = cycle;
+              state.stream.push_back(item);
+              state.open_cells = 0;
+              refusal_closes++;
+            end
             return;
           end
           item = new();
@@ -517,7 +530,8 @@ package pwe_model_pkg;
       int per_cell;
       int cell_total;
       bit clp;
-      bit closed_by_commit;
+      bit closed_early;
+      bit timer_due;
       state = vcs[vc];
       cfg = state.stream[0].cfg;
       per_cell = (cfg.mode == MODE_N_TO_ONE) ? BYTES_N_TO_ONE : BYTES_ONE_TO_ONE;
@@ -547,8 +561,8 @@ package pwe_model_pkg;
       end
 
       // Packet boundary
-      closed_by_commit = state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE;
-      if (closed_by_commit) begin
+      closed_early = state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE;
+      if (closed_early) begin
         item = state.stream.pop_front();
         cfg = item.cfg;
       end else begin
@@ -557,18 +571,26 @@ package pwe_model_pkg;
       if (cell_total > cfg.cell_count) begin
         return $sformatf("VC %0d packet of %0d cells, cell count %0d", vc, cell_total, cfg.cell_count);
       end
-      if (cell_total < cfg.cell_count && !closed_by_commit) begin
+      // A short packet closed by its timer, or by the refusal of the VC's next cell where
+      // refusals are expected. That cell is then taken as refused.
+      if (cell_total < cfg.cell_count && !closed_early) begin
         longint earliest;
-        if (cfg.timer == 0) begin
+        earliest = cells[0].cycle + longint'(cfg.timer - 1) * cells[0].tick;
+        timer_due = cfg.timer != 0 && cycle >= earliest;
+        if (timer_due) begin
+          timer_closes++;
+        end else if (state.refusals && state.stream.size() > 0 && state.stream[0].kind == ITEM_CELL) begin
+          item = state.stream.pop_front();
+          refused_cells++;
+          refused_clp1_cells += item.clp;
+          refusal_closes++;
+        end else if (cfg.timer == 0) begin
           return $sformatf("VC %0d packet closed after %0d of %0d cells with no timer", vc,
                            cell_total, cfg.cell_count);
-        end
-        earliest = cells[0].cycle + longint'(cfg.timer - 1) * cells[0].tick;
-        if (cycle < earliest) begin
+        end else begin
           return $sformatf("VC %0d packet of %0d cells closed at cycle %0d, timer allows %0d", vc,
                            cell_total, cycle, earliest);
         end
-        timer_closes++;
       end
 
       // Cells after this packet start the next one
@@ -653,12 +675,29 @@ package pwe_model_pkg;
     endfunction
 
     // At idle, where refusals were expected: what is left of a one-cell-packet VC or an SDU VC
-    // was refused.
+    // was refused, and so was every cell before a close that sent nothing.
     function void settle_refusals();
       foreach (vcs[vc]) begin
         pwe_vc_state state;
         state = vcs[vc];
         if (state.refusals) begin
+          int last_close;
+          last_close = -1;
+          foreach (state.stream[index]) begin
+            if (state.stream[index].kind == ITEM_CLOSE) begin
+              last_close = index;
+            end
+          end
+          repeat (last_close + 1) begin
+            pwe_item item;
+            item = state.stream.pop_front();
+            if (item.kind == ITEM_CELL) begin
+              refused_cells++;
+              refused_clp1_cells += item.clp;
+            end else if (item.kind == ITEM_SDU) begin
+              refused_sdus++;
+            end
+          end
           while (state.stream.size() > 0 &&
                  (state.stream[0].kind == ITEM_SDU ||
                   (state.stream[0].kind == ITEM_CELL && state.stream[0].cfg.cell_count == 1))) begin
