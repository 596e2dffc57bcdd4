diff --git a/rtl/pwe.sv b/rtl/pwe.sv
index 1f0eb6f..e432f4d 100644
--- a/rtl/pwe.sv
+++ b/rtl/pwe.sv
@@ -88,6 +88,7 @@ module pwe #(
   logic [1:0]            disp_beat;
   logic [127:0]          disp_data;
   logic [10:0]           disp_vc;
+  logic [3:0]            disp_header;
   logic [ENGINES-1:0]    engine_room;
   logic [ENGINES-1:0]    engine_init_done;
   logic                  init_done;
@@ -112,6 +113,7 @@ module pwe #(
   logic [ENGINES-1:0]        link_gnt;
   logic                      clp1_block;
   logic [11:0]               free_count;
+  logic                      slots_out;
 
   // ENGINES TO BUILDER
   logic [ENGINES-1:0]        desc_valid;
@@ -182,6 +184,7 @@ module pwe #(
     .disp_beat    (disp_beat),
     .disp_data    (disp_data),
     .disp_vc      (disp_vc),
+    .disp_header  (disp_header),
     .engine_room  (engine_room),
     .events       (intake_events)
   );
@@ -200,12 +203,14 @@ module pwe #(
       .disp_beat   (disp_beat),
       .disp_data   (disp_data),
       .disp_vc     (disp_vc),
+      .disp_header (disp_header),
       .room        (engine_room[engine]),
       .now         (now),
       .slot_avail  (slot_avail[engine]),
       .slot_next   (slot_next[engine]),
       .slot_take   (slot_take[engine]),
       .clp1_block  (clp1_block),
+      .slots_out   (slots_out),
       .wr_req      (wr_req[engine]),
       .wr_bank     (wr_bank[engine]),
       .wr_row      (wr_row[engine]),
@@ -303,7 +308,8 @@ module pwe #(
     .free_gnt    (free_gnt),
     .clp1_limit  (clp1_limit),
     .clp1_block  (clp1_block),
-    .free_count  (free_count)
+    .free_count  (free_count),
+    .slots_out   (slots_out)
   );
 
   // PACKET BUILDER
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
diff --git a/rtl/pwe_bufmgr.sv b/rtl/pwe_bufmgr.sv
index 400144b..98e2a6e 100644
--- a/rtl/pwe_bufmgr.sv
+++ b/rtl/pwe_bufmgr.sv
@@ -22,7 +22,8 @@ module pwe_bufmgr #(
   output logic                     free_gnt,
   input  logic [11:0]              clp1_limit,
   output logic                     clp1_block,
-  output logic [11:0]              free_count
+  output logic [11:0]              free_count,
+  output logic                     slots_out
 );
 
   localparam logic [11:0] SLOT_TOTAL = 12'd2048;
@@ -322,6 +323,17 @@ module pwe_bufmgr #(
     end
   end
 
+  // OUT OF SLOTS
+  // No fresh slot, an empty list and an engine without a slot: the next cell for that engine
+  // is refused. The engines' sweeps then close the open packets and SDUs that have no timer.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slots_out <= 1'b0;
+    end else begin
+      slots_out <= ~fresh_left & (list_count == 12'd0) & ~(&slot_avail);
+    end
+  end
+
   // CHECKS
   // Every free slot is fresh, listed, on its way to an engine or held for one.
   logic [11:0] held_total;
diff --git a/rtl/pwe_engine.sv b/rtl/pwe_engine.sv
index dadfb63..3e8398f 100644
--- a/rtl/pwe_engine.sv
+++ b/rtl/pwe_engine.sv
@@ -13,6 +13,7 @@ module pwe_engine #(
   input  logic [1:0]   disp_beat,
   input  logic [127:0] disp_data,
   input  logic [10:0]  disp_vc,
+  input  logic [3:0]   disp_header,
   output logic         room,
 
   input  logic [11:0]  now,
@@ -22,6 +23,7 @@ module pwe_engine #(
   input  logic [10:0]  slot_next,
   output logic         slot_take,
   input  logic         clp1_block,
+  input  logic         slots_out,
 
   // CELL WRITES
   output logic         wr_req,
@@ -94,6 +96,7 @@ module pwe_engine #(
     .disp_beat      (disp_beat),
     .disp_data      (disp_data),
     .disp_vc        (disp_vc),
+    .disp_header    (disp_header),
     .room           (room),
     .take           (issue_cell),
     .ready          (cell_ready),
@@ -171,6 +174,17 @@ module pwe_engine #(
     end
   end
 
+  // The buffer manager's out-of-slots flag, registered again here for its wire
+  logic slots_short;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slots_short <= 1'b0;
+    end else begin
+      slots_short <= slots_out;
+    end
+  end
+
   // OPERATION REGISTER
   // The row index doubles as the table clear counter after reset.
   logic         op_cell;
@@ -348,6 +362,7 @@ module pwe_engine #(
   logic        count_reached;
   logic signed [11:0] age;
   logic        expired;
+  logic        reclaim;
   logic        config_change;
   logic        sdu_user;
   logic        sdu_skip;
@@ -356,6 +371,7 @@ module pwe_engine #(
   logic        clp_refused;
   logic        refuse_clp;
   logic        refuse_buffer;
+  logic        refuse_close;
   logic        store;
   logic        sdu_abort;
   logic        close_count;
@@ -386,6 +402,7 @@ module pwe_engine #(
   assign count_reached = ({1'b0, run.cells} + 9'd1) >= {4'd0, cfg.cell_count};
   assign age = signed'(now - run.deadline);
   assign expired = run.open & (cfg.timer != 11'd0) & (age >= 12'sd0);
+  assign reclaim = run.open & (cfg.timer == 11'd0) & slots_short;
 
   assign config_change = |((op_wdata ^ cfg) & CLOSE_FIELDS);
 
@@ -402,16 +419,23 @@ module pwe_engine #(
   assign close_count = store & mode_cells & count_reached;
   assign sdu_end = store & mode_sdu & cell_last;
 
+  // A refused cell sends the open packet of a cell-mode VC as a timer close does, which
+  // frees its slots at once.
+  assign refuse_close = mode_cells & (refuse_clp | refuse_buffer) & run.open;
+
   // Sweep and commit outcomes
-  assign sweep_close = op_sweep & expired & ~mode_off;
+  // A packet or SDU without a timer is closed by the sweep while the buffer is out of slots,
+  // so that no configuration can hold every slot for good. Such an SDU is discarded, and the
+  // rest of its cells up to its last are dropped.
+  assign sweep_close = op_sweep & (expired | reclaim) & ~mode_off;
   assign commit = op_access & op_write & ~op_table;
   assign commit_close = commit & (run.open | run.discarding) & config_change;
   assign commit_refused = commit_close & run.open & desc_full;
 
   // Actions
-  assign push = close_count | sdu_end | (sdu_abort & run.open) | sweep_close | (commit_close & run.open & ~desc_full);
+  assign push = close_count | sdu_end | (sdu_abort & run.open) | refuse_close | sweep_close | (commit_close & run.open & ~desc_full);
   assign discard = mode_sdu & (sdu_abort | sweep_close | commit_close);
-  assign clear = close_count | sdu_end | sdu_abort | (sdu_skip & cell_last) | sweep_close | (commit_close & ~commit_refused);
+  assign clear = close_count | sdu_end | sdu_abort | refuse_close | (sdu_skip & cell_last) | sweep_close | (commit_close & ~commit_refused);
   assign state_write = store | clear | (op_access & op_write & op_table);
 
   // CRC advance over one cell, from the preset at an SDU's first cell
@@ -474,8 +498,9 @@ module pwe_engine #(
         dec_events[EV_NO_BUFFER] <= refuse_buffer;
         dec_events[EV_CLP1_DROP] <= refuse_clp;
         dec_events[EV_OVERSIZE] <= sdu_oversize;
-        dec_events[EV_SDU_DISCARD] <= (mode_sdu & (refuse_clp | refuse_buffer)) | (mode_sdu & commit_close & run.open & ~commit_refused);
-        dec_events[EV_TIMEOUT] <= mode_sdu & sweep_close;
+        dec_events[EV_SDU_DISCARD] <= (mode_sdu & (refuse_clp | refuse_buffer)) | (mode_sdu & commit_close & run.open & ~commit_refused)
+                                      | (mode_sdu & sweep_close & reclaim);
+        dec_events[EV_TIMEOUT] <= mode_sdu & sweep_close & expired;
       end
       slot_take <= stage_decide & store;
     end
@@ -493,7 +518,7 @@ module pwe_engine #(
     dec_discard <= discard;
     dec_sdu_end <= sdu_end;
     dec_clear <= clear;
-    dec_keep_discarding <= sdu_abort & ~cell_last;
+    dec_keep_discarding <= (sdu_abort & ~cell_last) | (mode_sdu & sweep_close & reclaim);
     dec_single <= store ? ~run.open : run.cells == 8'd1;
     dec_clp_any <= run.clp | (store & cell_clp);
     dec_crc <= crc_advanced ^ op_remainder;
@@ -693,7 +718,7 @@ module pwe_engine #(
       one_operation: assert (3'(stage_read) + 3'(stage_fetch) + 3'(stage_decide) + 3'(stage_build) + 3'(stage_write) <= 3'd1);
       parked_not_overwritten: assert (!(stage_build && dec_push) || !desc_full);
       valid_only_when_parked: assert (!desc_valid || desc_full);
-      cell_for_this_engine: assert (!(disp_valid && disp_beat == 2'd0) || engine_of(disp_vc, ENGINE_BITS) == 3'(INDEX));
+      cell_for_this_engine: assert (!(disp_valid && disp_beat == 2'd1) || engine_of(disp_vc, ENGINE_BITS) == 3'(INDEX));
       access_for_this_engine: assert (!ctx_req || engine_of(ctx_vc, ENGINE_BITS) == 3'(INDEX));
       slot_held_until_take: assert (!slot_take || (slot_avail && slot_next == write_slot));
       closed_state_empty: assert (!stage_decide || run.open || run.cells == 8'd0);
diff --git a/rtl/pwe_engine_rx.sv b/rtl/pwe_engine_rx.sv
index b917c0f..5448a7d 100644
--- a/rtl/pwe_engine_rx.sv
+++ b/rtl/pwe_engine_rx.sv
@@ -10,6 +10,7 @@ module pwe_engine_rx (
   input  logic [1:0]   disp_beat,
   input  logic [127:0] disp_data,
   input  logic [10:0]  disp_vc,
+  input  logic [3:0]   disp_header,
   output logic         room,
 
   // CELL TO THE CONTEXT PIPELINE
@@ -24,7 +25,7 @@ module pwe_engine_rx (
   output logic         length_nonzero
 );
 
-  logic [3:0]   beat_take;
+  logic [3:1]   beat_take;
   logic         full;
   logic         full_next;
   logic         fold;
@@ -42,14 +43,14 @@ module pwe_engine_rx (
   logic         last_clock;
 
   // BEAT CAPTURE
-  for (genvar beat = 0; beat < 4; beat++) begin : g_take
+  for (genvar beat = 1; beat < 4; beat++) begin : g_take
     assign beat_take[beat] = disp_valid & (disp_beat == 2'(beat));
   end
 
   always_ff @(posedge clk) begin
-    if (beat_take[0]) begin
+    if (beat_take[1]) begin
       vc <= disp_vc;
-      header <= disp_data[3:0];
+      header <= disp_header;
     end
   end
 
@@ -122,7 +123,7 @@ module pwe_engine_rx (
   end
 
   // CELL STATE
-  assign full_next = (full | beat_take[0]) & ~take;
+  assign full_next = (full | beat_take[1]) & ~take;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -145,9 +146,9 @@ module pwe_engine_rx (
   // CHECKS
   always_ff @(posedge clk) begin
     if (!rst) begin
-      beat0_with_room: assert (!beat_take[0] || room);
+      first_beat_with_room: assert (!beat_take[1] || room);
       take_when_ready: assert (!take || ready);
-      payload_in_cell: assert (!(|beat_take[3:1]) || (full && !ready));
+      payload_in_cell: assert (!(|beat_take[3:2]) || (full && !ready));
     end
   end
 
diff --git a/rtl/pwe_intake.sv b/rtl/pwe_intake.sv
index fe70d3a..2b8ec5b 100644
--- a/rtl/pwe_intake.sv
+++ b/rtl/pwe_intake.sv
@@ -15,6 +15,7 @@ module pwe_intake #(
   output logic [1:0]                 disp_beat,
   output logic [127:0]               disp_data,
   output logic [10:0]                disp_vc,
+  output logic [3:0]                 disp_header,
   input  logic [ENGINES-1:0]         engine_room,
   output logic [pwe_pkg::EVENTS-1:0] events
 );
@@ -144,21 +145,20 @@ module pwe_intake #(
   end
 
   // POOL
-  // Beat 0 keeps only the VC, port and ATM header, since a good cell has its reserved
-  // bits zero.
+  // Beat 0 keeps only the VC and the PTI and CLP bits, all that an engine takes of it.
   logic [ENTRIES-1:0]             pool_valid;
   logic [ENTRIES-1:0]             fill_select;      // entry taking the current cell
   logic [2:0]                     fill_index;
   logic [ENTRIES-1:0]             fill_done;
   logic [ENTRIES-1:0]             send_done;
   logic [ENTRIES-1:0]             valid_next;
-  logic [ENTRIES-1:0][48:0]       pool_tag;
+  logic [ENTRIES-1:0][14:0]       pool_tag;
   logic [ENTRIES-1:0][2:0][127:0] pool_payload;
 
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
     logic [3:0]        beat_load;
     logic [3:0]        beat_clk;
-    logic [48:0]       tag;
+    logic [14:0]       tag;
     logic [2:0][127:0] payload;
 
     assign beat_load[0] = take_first & fill_select[entry];
@@ -176,7 +176,7 @@ module pwe_intake #(
     end
 
     always_ff @(posedge beat_clk[0]) begin
-      tag <= {in_data[122:112], in_data[109:104], in_data[31:0]};
+      tag <= {in_data[122:112], in_data[3:0]};
     end
 
     for (genvar beat = 1; beat < 4; beat++) begin : g_payload
@@ -300,8 +300,10 @@ module pwe_intake #(
   end
 
   // DISPATCH
-  // A cell is chosen two cycles before its beat 0 is on the bus. The engine's room stays
-  // high until then, because only that beat 0 lowers it.
+  // Beats 1 to 3 go on the bus, with the VC and header beside them. A cell is chosen two
+  // cycles before its beat 1 is on the bus, and only that beat lowers the engine's room. Room
+  // is low from the next cycle, the one in which send_last lets the next cell launch, so that
+  // launch cannot pick the same engine. There is no cycle to spare.
   logic                send_busy;
   logic [ENTRIES-1:0]  send_select;
   logic [ENGINES-1:0]  send_engine;
@@ -349,7 +351,7 @@ module pwe_intake #(
       send_busy <= 1'b1;
       send_select <= launch_select;
       send_engine <= launch_grant;
-      send_beat <= 2'd0;
+      send_beat <= 2'd1;
       turn <= turn_next;
     end else if (send_busy) begin
       send_busy <= ~send_last;
@@ -359,21 +361,18 @@ module pwe_intake #(
 
   // DISPATCH BUS
   logic [127:0] beat_data;
-  logic [10:0]  beat_vc;
-  logic [3:0]   beat_select;
+  logic [14:0]  beat_tag;
+  logic [3:1]   beat_select;
   logic         bus_clk;
 
   always_comb begin
-    for (int beat = 0; beat < 4; beat++) begin
+    for (int beat = 1; beat < 4; beat++) begin
       beat_select[beat] = send_beat == 2'(beat);
     end
     beat_data = '0;
-    beat_vc = '0;
+    beat_tag = '0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
-      beat_vc = beat_vc | ({11{send_select[entry]}} & pool_tag[entry][48:38]);
-      beat_data = beat_data | ({128{send_select[entry] & beat_select[0]}}
-                               & {5'd0, pool_tag[entry][48:38], 2'd0, pool_tag[entry][37:32],
-                                  72'd0, pool_tag[entry][31:0]});
+      beat_tag = beat_tag | ({15{send_select[entry]}} & pool_tag[entry]);
       for (int beat = 1; beat < 4; beat++) begin
         beat_data = beat_data | ({128{send_select[entry] & beat_select[beat]}}
                                  & pool_payload[entry][beat - 1]);
@@ -402,14 +401,14 @@ module pwe_intake #(
 
   always_ff @(posedge bus_clk) begin
     disp_data <= beat_data;
-    disp_vc <= beat_vc;
+    {disp_vc, disp_header} <= beat_tag;
   end
 
   // CHECKS
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!(take_first && !partial) || (|(fill_select & ~pool_valid)));
-      assert (!(disp_valid && disp_beat == 2'd0) || (|(disp_engine & engine_room)));
+      assert (!(disp_valid && disp_beat == 2'd1) || (|(disp_engine & engine_room)));
     end
   end
 
diff --git a/rtl/pwe_pkg.sv b/rtl/pwe_pkg.sv
index 3ffc55d..196a17d 100644
--- a/rtl/pwe_pkg.sv
+++ b/rtl/pwe_pkg.sv
@@ -107,7 +107,7 @@ package pwe_pkg;
   localparam logic [17:0] REG_COUNTERS    = 18'h00040;  // EVENTS counters, 4 bytes apart
   localparam logic [17:0] TABLE_STATIC    = 18'h10000;  // VC * 16 + word * 4
   localparam logic [17:0] TABLE_STATE     = 18'h18000;  // VC * 16 + word * 4
-  localparam logic [31:0] ID_VALUE        = 32'h5057_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h5057_0104;
 
   // VC TO ENGINE
   // The engine is the VC's low field XORed with every other field of the same width, so
