--- a/design.json
+++ b/design.json
@@ -56,7 +56,8 @@
       "+test=reconfig",
       "+test=first_packets",
       "+test=thresholds_timers",
-      "+test=misframe"
+      "+test=misframe",
+      "+test=commit_ranges"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,9 +6,10 @@
 the packet bus with ready always high, toggling at random or held low. An AHB-Lite master
 posts register and table accesses and checks every answer. The reference model
 (``model/pwe_model.sv``) is told each cell, commit and register write as the block takes it,
-and every packet that leaves is checked against the model's stream for its VC. At the end of a
-run the counters, the free slot count and the state words of the run's VCs are read and
-compared with the model.
+and every packet that leaves is checked against the model's stream for its VC. A commit whose
+``cell_count`` or ``sdu_max`` is out of range for its mode must be answered ERROR, and the
+model then keeps the VC as it was. At the end of a run the counters, the free slot count and
+the state words of the run's VCs are read and compared with the model.
 
 A run is chosen by its plusargs (``+test=NAME``). It starts with both resets at their minimum
 lengths, waits for the table clear and prints ``BENCH PASS`` as its last line, or
@@ -56,6 +57,10 @@
                        no free slot, and a clear of every counter
 ``misframe``           framing and tag errors, OAM cells, the register map, static record
                        read-back and dispatch turns
+``commit_ranges``      the ID of revision 0x50570101, commits at each limit of ``cell_count`` and
+                       ``sdu_max`` and in mode 0, refused commits among cells and timer closes, a
+                       retry of word 3 alone, a refused commit with a descriptor parked, and
+                       ``seq`` writes whose data would be out of range as static word 3
 =====================  ===========================================================================
 
 ``make bench`` runs every entry in the simulator in four states. ``make bench-random`` runs
@@ -79,6 +84,11 @@
   words back, so every bit of the record that is not reserved is stored and read as 0 and
   as 1 at each engine. Writes of state words 0 to 2 between staging writes must be refused and
   leave the staging register alone.
+- In ``commit_ranges`` both records of a VC are read before and after its refused commits and
+  must not change. The ID is compared with 0x50570101 itself, not with the design package.
+  The run also writes ``seq`` with data that would be refused as static word 3 in modes 1, 2
+  and 3. Each write must be answered OKAY and read back, and both records of the VC must be as
+  before once ``seq`` is restored.
 - In ``misframe`` each engine in turn gets five one-cell packets at once, more than it has
   room for, while the other engines take cells back to back. Round robin dispatch serves each
   waiting cell within one turn of the engines, so the last of the five packets must leave
--- a/tb/pwe_tb_pkg.sv
+++ b/tb/pwe_tb_pkg.sv
@@ -131,8 +131,9 @@
       return id;
     endfunction
 
+    // A commit out of range for its mode is refused and changes nothing
     function void configure(int vc, static_cfg_t cfg);
-      void'(commit(vc, cfg, RESP_OKAY));
+      void'(commit(vc, cfg, model.commit_refused(cfg) ? RESP_ERROR : RESP_OKAY));
     endfunction
 
     function void set_tick(int value);
--- a/tb/pwe_tests.sv
+++ b/tb/pwe_tests.sv
@@ -22,6 +22,7 @@
       "first_packets": first_packets();
       "thresholds_timers": thresholds_timers();
       "misframe": misframe();
+      "commit_ranges": commit_ranges();
       default: pwe_tb.fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -1249,4 +1250,471 @@
     end
   endfunction
 
+  // COMMIT RANGE CHECKS
+  typedef struct {
+    logic [1:0] old_mode;
+    logic [1:0] mode;
+    int         cells;
+    int         sdu_max;
+    bit         refused;
+  } range_case_t;
+
+  task automatic commit_ranges();
+    vc_list_t vcs;
+    vc_list_t more;
+
+    void'(pwe_tb.post_read(REG_ID, ID_REVISION, "ID"));
+    pwe_tb.ahb_sync();
+    if (ID_VALUE != ID_REVISION) begin
+      pwe_tb.fail($sformatf("ID_VALUE of the design package is %08x, revision %08x", ID_VALUE,
+                            ID_REVISION));
+    end
+
+    range_boundaries(vcs);
+    refused_around_traffic(vcs, more);
+    vcs = {vcs, more};
+    staging_retry(vcs, more);
+    vcs = {vcs, more};
+    parked_and_range(vcs, more);
+    vcs = {vcs, more};
+    seq_writes(vcs, more);
+    vcs = {vcs, more};
+    wrap_up(vcs);
+  endtask
+
+  // Each case has its own VC, which holds an open packet or SDU of two cells under an old
+  // configuration in range when the new word 3 is written
+  task automatic range_boundaries(output vc_list_t vcs);
+    range_case_t cases[$];
+    cell_queue_t rest[$];
+    logic [255:0] kept[$];
+    static_cfg_t written[$];
+
+    // cell_count in modes 1 and 2, with sdu_max unchecked
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 0, 0, 1});
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 1, 255, 0});
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 28, 193, 0});
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 29, 1, 1});
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 31, 192, 1});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 0, 1, 1});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 1, 0, 0});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 28, 255, 0});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 29, 0, 1});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 31, 193, 1});
+
+    // sdu_max in mode 3, with cell_count unchecked
+    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 1, 0, 1});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 0, 1, 0});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 31, 192, 0});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 29, 193, 1});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 28, 255, 1});
+
+    // Mode changes, and mode 0
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_SDU, 1, 0, 1});
+    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_SDU, 5, 193, 1});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_ONE_TO_ONE, 0, 192, 1});
+    cases.push_back(range_case_t'{MODE_OFF, MODE_N_TO_ONE, 29, 0, 1});
+    cases.push_back(range_case_t'{MODE_OFF, MODE_SDU, 0, 255, 1});
+    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_OFF, 0, 0, 0});
+    cases.push_back(range_case_t'{MODE_SDU, MODE_OFF, 31, 255, 0});
+
+    vcs = pick_vcs(cases.size());
+    foreach (cases[index]) begin
+      int vc;
+      vc = vcs[index];
+      case (cases[index].old_mode)
+        MODE_OFF: pwe_tb.configure(vc, '0);
+        MODE_SDU: pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_SDU, 1, 4, 0));
+        default: pwe_tb.configure(vc, pwe_tb.make_cfg(vc, cases[index].old_mode, 3, 0, 0));
+      endcase
+    end
+    pwe_tb.ahb_sync();
+
+    // Open packets and SDUs
+    foreach (cases[index]) begin
+      cell_queue_t cells;
+      int vc;
+      vc = vcs[index];
+      if (mode_of(vc) == MODE_SDU) begin
+        cells = pwe_tb.make_sdu(vc, 4 * 48 - 8, 4 * 48 - 8, 0, 0, '0);
+        pwe_tb.send(cells.pop_front(), 0);
+        pwe_tb.send(cells.pop_front(), 0);
+      end else if (mode_of(vc) != MODE_OFF) begin
+        pwe_tb.send_cell(vc, 3'b000, 0, 0);
+        pwe_tb.send_cell(vc, 3'b010, 1'(index % 2), 0);
+      end
+      rest.push_back(cells);
+    end
+    pwe_tb.wait_idle(20000);
+    foreach (cases[index]) begin
+      logic [255:0] record;
+      read_records(vcs[index], record);
+      kept.push_back(record);
+    end
+
+    // Word 3 at each limit. Mode 0 with every field zero disables the VC.
+    foreach (cases[index]) begin
+      static_cfg_t cfg;
+      int vc;
+      vc = vcs[index];
+      if (cases[index].mode == MODE_OFF && cases[index].cells == 0) begin
+        cfg = '0;
+      end else begin
+        cfg = pwe_tb.make_cfg(vc, cases[index].mode, cases[index].cells, cases[index].sdu_max, 0);
+      end
+      if (pwe_tb.model.commit_refused(cfg) != cases[index].refused) begin
+        pwe_tb.fail($sformatf("model refusal %0d for mode %0d, cell_count %0d, sdu_max %0d",
+                              pwe_tb.model.commit_refused(cfg), cfg.mode, cfg.cell_count,
+                              cfg.sdu_max));
+      end
+      void'(pwe_tb.commit(vc, cfg, cases[index].refused ? RESP_ERROR : RESP_OKAY));
+      written.push_back(cfg);
+    end
+    pwe_tb.ahb_sync();
+    pwe_tb.wait_idle(20000);
+
+    // A refused commit leaves both records as they were, and an accepted one has closed the
+    // open packet
+    foreach (cases[index]) begin
+      int vc;
+      vc = vcs[index];
+      if (cases[index].refused) begin
+        post_records(vc, {pwe_tb.model.vcs[vc].cfg, kept[index][127:0]},
+                     "after a refused commit");
+      end else begin
+        read_static(vc, written[index]);
+        void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vc + 4), 0, RESP_OKAY, 32'hFF00_0000,
+                          $sformatf("cells of VC %0d after an accepted commit", vc)));
+        void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vc + 12),
+                          {16'(pwe_tb.model.vcs[vc].seq), 16'h0}, RESP_OKAY, 32'hFFFF_0003,
+                          $sformatf("sequence and flags of VC %0d after an accepted commit", vc)));
+      end
+    end
+    pwe_tb.ahb_sync();
+
+    // Traffic under the configuration that holds: refused cases finish their open packet or
+    // SDU under the old one
+    foreach (cases[index]) begin
+      static_cfg_t cfg;
+      int vc;
+      vc = vcs[index];
+      cfg = pwe_tb.model.vcs[vc].cfg;
+      case (cfg.mode)
+        MODE_OFF: begin
+          pwe_tb.send_cell(vc, 3'b000, 0, 0);
+        end
+        MODE_SDU: begin
+          int whole;
+          if (pwe_tb.model.vcs[vc].sdu_cells > 0) begin
+            for (int cell_number = 0; cell_number < rest[index].size(); cell_number++) begin
+              pwe_tb.send(rest[index][cell_number], 0);
+            end
+          end
+          whole = cfg.sdu_max < 6 ? int'(cfg.sdu_max) : 6;
+          pwe_tb.send_sdu(vc, whole * 48 - 8, whole * 48 - 8, 0, 0, '0, 0);
+          if (cfg.sdu_max < 6) begin
+            pwe_tb.send_sdu(vc, (whole + 1) * 48 - 8, (whole + 1) * 48 - 8, 0, 1, '0, 0);
+          end
+        end
+        default: begin
+          repeat (int'(cfg.cell_count) - pwe_tb.model.open_cells(vc)) begin
+            pwe_tb.send_cell(vc, 3'b000, 0, 0);
+          end
+        end
+      endcase
+    end
+    pwe_tb.wait_idle(40000);
+
+    // Packets of each refused case since its records were read
+    foreach (cases[index]) begin
+      int vc;
+      int want;
+      int sent;
+      vc = vcs[index];
+      want = cases[index].old_mode == MODE_OFF ? 0 : cases[index].old_mode == MODE_SDU ? 2 : 1;
+      sent = pwe_tb.model.vcs[vc].seq - int'(kept[index][31:16]);
+      if (cases[index].refused && sent != want) begin
+        pwe_tb.fail($sformatf("VC %0d sent %0d packets after a refused commit, expected %0d", vc,
+                              sent, want));
+      end
+    end
+  endtask
+
+  // Refused commits between the cells of a VC and while its timer runs, and while an open
+  // SDU waits for its reassembly timer. Both must close by their old timers.
+  task automatic refused_around_traffic(input vc_list_t taken, output vc_list_t used);
+    int timed;
+    int sdu_timed;
+    int seq_before;
+    int closes_before;
+    int round;
+    longint start;
+    cell_queue_t cells;
+    logic [31:0] first_count;
+    logic [31:0] count;
+
+    used = pick_other_vcs(2, taken);
+    timed = used[0];
+    sdu_timed = used[1];
+    pwe_tb.set_tick(15);
+    pwe_tb.configure(timed, pwe_tb.make_cfg(timed, MODE_N_TO_ONE, 8, 0, 20));
+    pwe_tb.configure(sdu_timed, pwe_tb.make_cfg(sdu_timed, MODE_SDU, 1, 4, 20));
+    pwe_tb.ahb_sync();
+    pwe_tb.fetch(REG_COUNTERS + 4 * EV_TIMEOUT, first_count);
+    seq_before = pwe_tb.model.vcs[timed].seq;
+    closes_before = pwe_tb.model.timer_closes;
+
+    // Two packets by count and four cells left open
+    cells = pwe_tb.make_sdu(sdu_timed, 4 * 48 - 8, 4 * 48 - 8, 0, 0, '0);
+    for (int index = 0; index < 20; index++) begin
+      pwe_tb.send_cell(timed, 3'b000, 0, 30);
+      if (index == 6 || index == 7) begin
+        pwe_tb.send(cells[index - 6], 0);
+      end
+    end
+
+    start = pwe_tb.core_cycle;
+    round = 0;
+    count = first_count;
+    while ((pwe_tb.u_cells.pending() > 0 || pwe_tb.model.vcs[timed].stream.size() > 0 ||
+            count == first_count) && pwe_tb.core_cycle - start < 40000) begin
+      int id;
+      int cells;
+      int sdu_max;
+      cells = round % 3 == 0 ? 0 : 29 + 2 * (round % 2);
+      sdu_max = round % 3 == 0 ? 0 : 193 + 62 * (round % 2);
+      void'(pwe_tb.commit(timed, pwe_tb.make_cfg(timed, MODE_N_TO_ONE, cells, 0, 0), RESP_ERROR));
+      void'(pwe_tb.commit(sdu_timed, pwe_tb.make_cfg(sdu_timed, MODE_SDU, 1, sdu_max, 0),
+                          RESP_ERROR));
+      id = pwe_tb.post_fetch(REG_COUNTERS + 4 * EV_TIMEOUT, "timeout count");
+      pwe_tb.ahb_sync();
+      count = control.value_of[id];
+      round++;
+      pwe_tb.cycles(40);
+    end
+    $display("refused commits around traffic: %0d rounds, %0d cycles", round,
+             pwe_tb.core_cycle - start);
+    if (count != first_count + 1) begin
+      pwe_tb.fail($sformatf("open SDU on VC %0d timed out %0d times, expected once", sdu_timed,
+                            count - first_count));
+    end else begin
+      pwe_tb.model.sdu_timeout(sdu_timed);
+    end
+    if (pwe_tb.model.vcs[timed].stream.size() > 0 ||
+        pwe_tb.model.timer_closes != closes_before + 1) begin
+      pwe_tb.fail($sformatf("open packet of VC %0d not closed by its timer:%s", timed,
+                            pwe_tb.model.missing()));
+    end
+    if (pwe_tb.model.vcs[timed].seq != seq_before + 3) begin
+      pwe_tb.fail($sformatf("VC %0d sent %0d packets, expected 3", timed,
+                            pwe_tb.model.vcs[timed].seq - seq_before));
+    end
+    read_static(timed, pwe_tb.model.vcs[timed].cfg);
+    read_static(sdu_timed, pwe_tb.model.vcs[sdu_timed].cfg);
+    pwe_tb.set_tick(1474);
+    pwe_tb.ahb_sync();
+
+    // Both still run under their old settings
+    repeat (8) begin
+      pwe_tb.send_cell(timed, 3'b000, 0, 0);
+    end
+    pwe_tb.send_sdu(sdu_timed, 3 * 48 - 8, 3 * 48 - 8, 0, 0, '0, 0);
+    pwe_tb.wait_idle(20000);
+  endtask
+
+  // The staging register keeps its words across a refused commit, so a retry of word 3 alone
+  // commits them
+  task automatic staging_retry(input vc_list_t taken, output vc_list_t used);
+    int staged;
+    int other;
+    static_cfg_t cfg;
+    static_cfg_t refused;
+    logic [127:0] record;
+
+    used = pick_other_vcs(2, taken);
+    staged = used[0];
+    other = used[1];
+    pwe_tb.configure(staged, pwe_tb.make_cfg(staged, MODE_ONE_TO_ONE, 4, 0, 0));
+    pwe_tb.configure(other, pwe_tb.make_cfg(other, MODE_SDU, 1, 8, 0));
+    pwe_tb.ahb_sync();
+    pwe_tb.send_cell(staged, 3'b000, 0, 0);
+    pwe_tb.wait_idle(20000);
+
+    cfg = pwe_tb.make_cfg(staged, MODE_ONE_TO_ONE, 6, 0, 0);
+    record = cfg;
+    for (int word = 0; word < 3; word++) begin
+      void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 4 * word),
+                              record[127 - 32 * word -: 32], RESP_OKAY, "staging write"));
+    end
+    refused = cfg;
+    refused.cell_count = 29;
+    void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 12), refused[31:0], RESP_ERROR,
+                            "word 3 with cell_count 29"));
+    refused = pwe_tb.make_cfg(other, MODE_SDU, 1, 0, 0);
+    void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * other + 12), refused[31:0], RESP_ERROR,
+                            "word 3 with sdu_max 0 to another VC"));
+    read_static(staged, pwe_tb.model.vcs[staged].cfg);
+    read_static(other, pwe_tb.model.vcs[other].cfg);
+    control.set_action(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 12), record[31:0],
+                                         RESP_OKAY, "word 3 retried alone"),
+                       ACTION_COMMIT, staged, cfg);
+    read_static(staged, cfg);
+    pwe_tb.ahb_sync();
+
+    repeat (6) begin
+      pwe_tb.send_cell(staged, 3'b000, 0, 0);
+    end
+    pwe_tb.send_sdu(other, 8 * 48 - 8, 8 * 48 - 8, 0, 0, '0, 0);
+    pwe_tb.wait_idle(20000);
+  endtask
+
+  // Both refusals at once: a closing commit out of range on an engine whose parked descriptor
+  // register is full, with the descriptor queue full and the packet bus held
+  task automatic parked_and_range(input vc_list_t taken, output vc_list_t used);
+    vc_list_t lists[ENGINES];
+    vc_list_t fill_vcs;
+    bit skip[int];
+    int engine;
+    int closer;
+    int held;
+    static_cfg_t cfg;
+    logic [255:0] kept;
+    longint last_taken;
+
+    foreach (taken[index]) begin
+      skip[taken[index]] = 1;
+    end
+    for (int vc = 0; vc < VCS; vc++) begin
+      if (!skip.exists(vc)) begin
+        lists[engine_of(11'(vc), ENGINE_BITS)].push_back(vc);
+      end
+    end
+    for (int index = 0; index < ENGINES; index++) begin
+      for (int count = 0; count < 3; count++) begin
+        fill_vcs.push_back(lists[index][2 * count]);
+      end
+    end
+    engine = $urandom_range(0, ENGINES - 1);
+    closer = lists[engine][1];
+    held = lists[engine][3];
+    foreach (fill_vcs[index]) begin
+      pwe_tb.configure(fill_vcs[index], pwe_tb.make_cfg(fill_vcs[index], MODE_N_TO_ONE, 1, 0,
+                                                        0));
+    end
+    pwe_tb.configure(closer, pwe_tb.make_cfg(closer, MODE_N_TO_ONE, 28, 0, 0));
+    pwe_tb.configure(held, pwe_tb.make_cfg(held, MODE_N_TO_ONE, 28, 0, 0));
+    pwe_tb.ahb_sync();
+    repeat (3) begin
+      pwe_tb.send_cell(closer, 3'b000, 0, 0);
+      pwe_tb.send_cell(held, 3'b000, 0, 0);
+    end
+    pwe_tb.wait_idle(10000);
+
+    pwe_tb.u_sink.set_ready(2);
+    traffic(fill_vcs, 360, 0, 0);
+    last_taken = -1;
+    while (last_taken != pwe_tb.cells_taken) begin
+      last_taken = pwe_tb.cells_taken;
+      pwe_tb.cycles(400);
+    end
+    if (pwe_tb.u_cells.pending() == 0) begin
+      pwe_tb.fail("the cell bus never stopped with the packet bus held");
+    end
+
+    // The first closing commit parks a descriptor if the engine has none parked yet
+    void'(pwe_tb.commit(closer, pwe_tb.make_cfg(closer, MODE_OFF, 28, 0, 0), ANY));
+    pwe_tb.ahb_sync();
+    read_records(held, kept);
+    cfg = pwe_tb.model.vcs[held].cfg;
+    cfg.cell_count = 10;
+    void'(pwe_tb.commit(held, cfg, RESP_ERROR));
+    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_N_TO_ONE, 29, 0, 0), RESP_ERROR));
+    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_SDU, 28, 0, 0), RESP_ERROR));
+    void'(pwe_tb.commit(held, cfg, RESP_ERROR));
+    post_records(held, kept, "after refused commits with a descriptor parked");
+    pwe_tb.ahb_sync();
+
+    // With the packet bus released the range refusal stands alone, and the open packet
+    // closes at its old count
+    pwe_tb.u_sink.set_ready(0);
+    pwe_tb.wait_idle(100000);
+    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_ONE_TO_ONE, 0, 0, 0), RESP_ERROR));
+    post_records(held, kept, "after a refused commit");
+    pwe_tb.ahb_sync();
+    repeat (25) begin
+      pwe_tb.send_cell(held, 3'b000, 0, 0);
+    end
+    pwe_tb.wait_idle(20000);
+    used = {fill_vcs, closer, held};
+  endtask
+
+  // A write of state word 3 sets seq and is never range-checked, even where its data read as
+  // a static word 3 would be refused. The VC holds an open packet meanwhile.
+  task automatic seq_writes(input vc_list_t taken, output vc_list_t used);
+    logic [15:0] values[$];
+    logic [255:0] kept;
+    int vc;
+
+    used = pick_other_vcs(1, taken);
+    vc = used[0];
+    pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_ONE_TO_ONE, 4, 0, 0));
+    pwe_tb.ahb_sync();
+    repeat (6) begin
+      pwe_tb.send_cell(vc, 3'b000, 0, 0);
+    end
+    pwe_tb.wait_idle(20000);
+    read_records(vc, kept);
+
+    // Modes 1 and 2 with cell_count 0, 29 or 31, mode 3 with sdu_max 0 or 224
+    values = '{16'h4000, 16'h40F8, 16'h8000, 16'h80E8, 16'hC000, 16'hFFFF};
+    foreach (values[index]) begin
+      static_cfg_t word;
+      word = '0;
+      word[31:0] = {values[index], 16'h0};
+      if (!pwe_tb.model.commit_refused(word)) begin
+        pwe_tb.fail($sformatf("seq %04x reads as static word 3 in range", values[index]));
+      end
+      control.set_action(pwe_tb.post_write(TABLE_STATE + 18'(16 * vc + 12), word[31:0], RESP_OKAY,
+                                           $sformatf("seq write of %04x to VC %0d", values[index],
+                                                     vc)),
+                         ACTION_SEQ, vc, 128'(values[index]));
+      void'(pwe_tb.post_read(TABLE_STATE + 18'(16 * vc + 12), {values[index], kept[15:0]},
+                             $sformatf("state word 3 of VC %0d after writing seq %04x", vc,
+                                       values[index])));
+    end
+    pwe_tb.set_seq(vc, int'(kept[31:16]));
+    post_records(vc, kept, "after its seq was written and restored");
+    pwe_tb.ahb_sync();
+
+    repeat (2) begin
+      pwe_tb.send_cell(vc, 3'b000, 0, 0);
+    end
+    pwe_tb.wait_idle(20000);
+  endtask
+
+  // Both records of a VC, static above state, each word 0 first
+  function automatic logic [17:0] record_address(input int vc, input int word);
+    return (word < 4 ? TABLE_STATIC : TABLE_STATE) + 18'(16 * vc + 4 * (word % 4));
+  endfunction
+
+  task automatic read_records(input int vc, output logic [255:0] record);
+    int ids[8];
+    for (int word = 0; word < 8; word++) begin
+      ids[word] = pwe_tb.post_fetch(record_address(vc, word), $sformatf("record word %0d", word));
+    end
+    pwe_tb.ahb_sync();
+    for (int word = 0; word < 8; word++) begin
+      record[255 - 32 * word -: 32] = control.value_of[ids[word]];
+    end
+  endtask
+
+  function automatic void post_records(input int vc, input logic [255:0] record,
+                                       input string what);
+    for (int word = 0; word < 8; word++) begin
+      void'(pwe_tb.post_read(record_address(vc, word), record[255 - 32 * word -: 32],
+                             $sformatf("%s word %0d of VC %0d %s", word < 4 ? "static" : "state",
+                                       word % 4, vc, what)));
+    end
+  endfunction
+
 endmodule
