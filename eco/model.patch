diff --git a/model/pwe_model.sv b/model/pwe_model.sv
index 626af57..cbb2f6d 100644
--- a/model/pwe_model.sv
+++ b/model/pwe_model.sv
@@ -7,7 +7,7 @@ package pwe_model_pkg;
 
   localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
-  localparam logic [31:0] ID_REVISION = 32'h5057_0101;
+  localparam logic [31:0] ID_REVISION = 32'h5057_0104;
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
@@ -70,6 +71,7 @@ package pwe_model_pkg;
     static_cfg_t cfg;               // configuration the item was stored or closed under
     longint cycle;                  // arrival of the cell, or of the SDU's first cell
     int tick;                       // time base period in cycles at arrival
+    bit doubtful;                   // after a close with no timer: refused, or the next packet's
   endclass
 
   class pwe_vc_state;
@@ -120,6 +122,10 @@ package pwe_model_pkg;
     int packets_matched;
     int timer_closes;
     int commit_closes;
+    int refusal_closes;
+    int reclaim_closes;             // packets without a timer closed while out of slots
+    int doubtful_cells;             // cells after such a close, not yet seen or skipped
+    int timerless_sdus;             // skipped SDUs without a timer, refused or reclaimed
 
     // INTAKE FRAMING
     int beat_index;
@@ -157,6 +163,10 @@ package pwe_model_pkg;
       packets_matched = 0;
       timer_closes = 0;
       commit_closes = 0;
+      refusal_closes = 0;
+      reclaim_closes = 0;
+      doubtful_cells = 0;
+      timerless_sdus = 0;
     endfunction
 
     function void count(event_t event_index);
@@ -240,8 +250,9 @@ package pwe_model_pkg;
       end
     endfunction
 
+    // A write of 0 stores 1, because 0 would mark an unsequenced packet
     function void set_seq(int vc, int value);
-      vcs[vc].seq = value;
+      vcs[vc].seq = value == 0 ? 1 : value;
     endfunction
 
     // An open SDU that the bench has seen time out
@@ -250,6 +261,39 @@ package pwe_model_pkg;
       vcs[vc].clear_sdu();
     endfunction
 
+    // An open SDU without a timer that the bench has seen discarded by the sweep while out of
+    // slots: the rest of its cells up to its last are dropped
+    function void sdu_reclaimed(int vc);
+      count(EV_SDU_DISCARD);
+      vcs[vc].clear_sdu();
+      vcs[vc].discarding = 1;
+    endfunction
+
+    // An open SDU that the bench has seen gone before its last cell: refused, or without a
+    // timer discarded by the sweep while out of slots. The rest of its cells up to its last
+    // are dropped.
+    function void sdu_lost(int vc);
+      refused_sdus++;
+      timerless_sdus += (vcs[vc].cfg.timer == 0);
+      vcs[vc].clear_sdu();
+      vcs[vc].discarding = 1;
+    endfunction
+
+    // A cell or SDU taken as refused
+    function void skip_item(pwe_item item);
+      if (item.kind == ITEM_CELL) begin
+        refused_cells++;
+        refused_clp1_cells += item.clp;
+        if (item.doubtful) begin
+          doubtful_cells--;
+          refusal_closes++;
+        end
+      end else if (item.kind == ITEM_SDU) begin
+        refused_sdus++;
+        timerless_sdus += (item.cfg.timer == 0);
+      end
+    endfunction
+
     // INTAKE
     // Called for every beat taken from the cell bus
     function void beat(bit sop, logic [127:0] data, longint cycle);
@@ -300,6 +344,15 @@ package pwe_model_pkg;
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
@@ -495,8 +548,7 @@ package pwe_model_pkg;
       // Skip SDUs that lost a cell, where refusals are expected
       while (state.refusals && state.stream.size() > 1 && state.stream[0].kind == ITEM_SDU &&
              !same_bytes(seen, 12, state.stream[0].data)) begin
-        void'(state.stream.pop_front());
-        refused_sdus++;
+        skip_item(state.stream.pop_front());
       end
       item = state.stream.pop_front();
       want = packet_head(item.cfg, item.clp, {1'b0, item.efci, item.clp, 1'b0}, item.data.size(),
@@ -517,7 +569,8 @@ package pwe_model_pkg;
       int per_cell;
       int cell_total;
       bit clp;
-      bit closed_by_commit;
+      bit closed_early;
+      bit timer_due;
       state = vcs[vc];
       cfg = state.stream[0].cfg;
       per_cell = (cfg.mode == MODE_N_TO_ONE) ? BYTES_N_TO_ONE : BYTES_ONE_TO_ONE;
@@ -535,20 +588,22 @@ package pwe_model_pkg;
         end
         while (state.refusals && state.stream.size() > 1 && state.stream[0].kind == ITEM_CELL &&
                !same_bytes(cell_bytes, 0, state.stream[0].data)) begin
-          item = state.stream.pop_front();
-          refused_cells++;
-          refused_clp1_cells += item.clp;
+          skip_item(state.stream.pop_front());
         end
         if (state.stream.size() == 0 || state.stream[0].kind != ITEM_CELL) begin
           return $sformatf("VC %0d packet of %0d cells, only %0d expected", vc, cell_total,
                            cell_number);
         end
+        if (state.stream[0].doubtful) begin
+          doubtful_cells--;
+          reclaim_closes++;
+        end
         cells.push_back(state.stream.pop_front());
       end
 
       // Packet boundary
-      closed_by_commit = state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE;
-      if (closed_by_commit) begin
+      closed_early = state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE;
+      if (closed_early) begin
         item = state.stream.pop_front();
         cfg = item.cfg;
       end else begin
@@ -557,18 +612,35 @@ package pwe_model_pkg;
       if (cell_total > cfg.cell_count) begin
         return $sformatf("VC %0d packet of %0d cells, cell count %0d", vc, cell_total, cfg.cell_count);
       end
-      if (cell_total < cfg.cell_count && !closed_by_commit) begin
+      // A short packet closed by its timer, or by the refusal of the VC's next cell where
+      // refusals are expected. That cell is then taken as refused. Without a timer the sweep
+      // may also have closed it while out of slots, so the next cell is refused or starts the
+      // next packet, which the skips of that packet tell.
+      if (cell_total < cfg.cell_count && !closed_early) begin
         longint earliest;
-        if (cfg.timer == 0) begin
+        earliest = cells[0].cycle + longint'(cfg.timer - 1) * cells[0].tick;
+        timer_due = cfg.timer != 0 && cycle >= earliest;
+        if (timer_due) begin
+          timer_closes++;
+        end else if (state.refusals && cfg.timer == 0) begin
+          if (state.stream.size() > 0 && state.stream[0].kind == ITEM_CELL) begin
+            if (!state.stream[0].doubtful) begin
+              state.stream[0].doubtful = 1;
+              doubtful_cells++;
+            end
+          end else begin
+            reclaim_closes++;
+          end
+        end else if (state.refusals && state.stream.size() > 0 && state.stream[0].kind == ITEM_CELL) begin
+          skip_item(state.stream.pop_front());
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
@@ -653,23 +725,26 @@ package pwe_model_pkg;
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
+            skip_item(state.stream.pop_front());
+          end
           while (state.stream.size() > 0 &&
                  (state.stream[0].kind == ITEM_SDU ||
                   (state.stream[0].kind == ITEM_CELL && state.stream[0].cfg.cell_count == 1))) begin
-            pwe_item item;
-            item = state.stream.pop_front();
-            if (item.kind == ITEM_SDU) begin
-              refused_sdus++;
-            end else begin
-              refused_cells++;
-              refused_clp1_cells += item.clp;
-            end
+            skip_item(state.stream.pop_front());
           end
           state.open_cells = 0;
           foreach (state.stream[index]) begin
@@ -703,10 +778,14 @@ package pwe_model_pkg;
       return text;
     endfunction
 
-    // Counter check: exact, except refusals, which must match the cells and SDUs skipped
+    // Counter check: exact, except refusals, which must match the cells and SDUs skipped.
+    // Each skipped SDU without a timer may have been reclaimed rather than refused, and each
+    // doubtful cell may yet prove refused, so those widen the refusals' range.
     function string check_counters(logic [31:0] seen[EVENTS]);
       string text;
       longint unsigned want[EVENTS];
+      longint seen_refusals;
+      longint fewest;
       text = "";
       want = counts;
       want[EV_NO_BUFFER] += refused_cells + refused_sdus;
@@ -720,16 +799,23 @@ package pwe_model_pkg;
                                   seen[event_index], want[event_index])};
         end
       end
-      if (seen[EV_NO_BUFFER] + seen[EV_CLP1_DROP] !=
-          want[EV_NO_BUFFER] + want[EV_CLP1_DROP]) begin
-        text = {text, $sformatf(" refusals %0d + %0d, expected %0d in all;", seen[EV_NO_BUFFER],
-                                seen[EV_CLP1_DROP], want[EV_NO_BUFFER] + want[EV_CLP1_DROP])};
+      seen_refusals = longint'(seen[EV_NO_BUFFER]) + longint'(seen[EV_CLP1_DROP]);
+      fewest = longint'(want[EV_NO_BUFFER] + want[EV_CLP1_DROP]) - timerless_sdus;
+      if (seen_refusals < fewest || seen_refusals > fewest + timerless_sdus + doubtful_cells) begin
+        if (timerless_sdus + doubtful_cells == 0) begin
+          text = {text, $sformatf(" refusals %0d + %0d, expected %0d in all;", seen[EV_NO_BUFFER],
+                                  seen[EV_CLP1_DROP], fewest)};
+        end else begin
+          text = {text, $sformatf(" refusals %0d + %0d, expected %0d to %0d in all;",
+                                  seen[EV_NO_BUFFER], seen[EV_CLP1_DROP], fewest,
+                                  fewest + timerless_sdus + doubtful_cells)};
+        end
       end
       if (seen[EV_CLP1_DROP] < counts[EV_CLP1_DROP] ||
-          seen[EV_CLP1_DROP] > counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus) begin
+          seen[EV_CLP1_DROP] > counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus + doubtful_cells) begin
         text = {text, $sformatf(" CLP1 drops %0d, expected %0d to %0d;", seen[EV_CLP1_DROP],
                                 counts[EV_CLP1_DROP],
-                                counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus)};
+                                counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus + doubtful_cells)};
       end
       return text;
     endfunction
