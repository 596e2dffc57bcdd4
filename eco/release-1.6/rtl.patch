diff --git a/rtl/pwe.sv b/rtl/pwe.sv
index 1f0eb6f..f33b2ea 100644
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
@@ -182,6 +183,7 @@ module pwe #(
     .disp_beat    (disp_beat),
     .disp_data    (disp_data),
     .disp_vc      (disp_vc),
+    .disp_header  (disp_header),
     .engine_room  (engine_room),
     .events       (intake_events)
   );
@@ -200,6 +202,7 @@ module pwe #(
       .disp_beat   (disp_beat),
       .disp_data   (disp_data),
       .disp_vc     (disp_vc),
+      .disp_header (disp_header),
       .room        (engine_room[engine]),
       .now         (now),
       .slot_avail  (slot_avail[engine]),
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
diff --git a/rtl/pwe_engine.sv b/rtl/pwe_engine.sv
index dadfb63..deb3447 100644
--- a/rtl/pwe_engine.sv
+++ b/rtl/pwe_engine.sv
@@ -13,6 +13,7 @@ module pwe_engine #(
   input  logic [1:0]   disp_beat,
   input  logic [127:0] disp_data,
   input  logic [10:0]  disp_vc,
+  input  logic [3:0]   disp_header,
   output logic         room,
 
   input  logic [11:0]  now,
@@ -94,6 +95,7 @@ module pwe_engine #(
     .disp_beat      (disp_beat),
     .disp_data      (disp_data),
     .disp_vc        (disp_vc),
+    .disp_header    (disp_header),
     .room           (room),
     .take           (issue_cell),
     .ready          (cell_ready),
@@ -356,6 +358,7 @@ module pwe_engine #(
   logic        clp_refused;
   logic        refuse_clp;
   logic        refuse_buffer;
+  logic        refuse_close;
   logic        store;
   logic        sdu_abort;
   logic        close_count;
@@ -402,6 +405,10 @@ module pwe_engine #(
   assign close_count = store & mode_cells & count_reached;
   assign sdu_end = store & mode_sdu & cell_last;
 
+  // A refused cell sends the open packet of a cell-mode VC as a timer close does. Without
+  // it a VC with timer 0 keeps its slots while every later cell is refused.
+  assign refuse_close = mode_cells & (refuse_clp | refuse_buffer) & run.open;
+
   // Sweep and commit outcomes
   assign sweep_close = op_sweep & expired & ~mode_off;
   assign commit = op_access & op_write & ~op_table;
@@ -409,9 +416,9 @@ module pwe_engine #(
   assign commit_refused = commit_close & run.open & desc_full;
 
   // Actions
-  assign push = close_count | sdu_end | (sdu_abort & run.open) | sweep_close | (commit_close & run.open & ~desc_full);
+  assign push = close_count | sdu_end | (sdu_abort & run.open) | refuse_close | sweep_close | (commit_close & run.open & ~desc_full);
   assign discard = mode_sdu & (sdu_abort | sweep_close | commit_close);
-  assign clear = close_count | sdu_end | sdu_abort | (sdu_skip & cell_last) | sweep_close | (commit_close & ~commit_refused);
+  assign clear = close_count | sdu_end | sdu_abort | refuse_close | (sdu_skip & cell_last) | sweep_close | (commit_close & ~commit_refused);
   assign state_write = store | clear | (op_access & op_write & op_table);
 
   // CRC advance over one cell, from the preset at an SDU's first cell
@@ -693,7 +700,7 @@ module pwe_engine #(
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
index 3ffc55d..b46e021 100644
--- a/rtl/pwe_pkg.sv
+++ b/rtl/pwe_pkg.sv
@@ -107,7 +107,7 @@ package pwe_pkg;
   localparam logic [17:0] REG_COUNTERS    = 18'h00040;  // EVENTS counters, 4 bytes apart
   localparam logic [17:0] TABLE_STATIC    = 18'h10000;  // VC * 16 + word * 4
   localparam logic [17:0] TABLE_STATE     = 18'h18000;  // VC * 16 + word * 4
-  localparam logic [31:0] ID_VALUE        = 32'h5057_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h5057_0103;
 
   // VC TO ENGINE
   // The engine is the VC's low field XORed with every other field of the same width, so
