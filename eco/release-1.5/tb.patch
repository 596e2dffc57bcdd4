diff --git a/design.json b/design.json
index 5693863..604f0b7 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=first_packets",
       "+test=thresholds_timers",
       "+test=misframe",
-      "+test=commit_ranges"
+      "+test=commit_ranges +then=seq_zero"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index ef97cdf..cbcfde3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,9 @@ the state words of the run's VCs are read and compared with the model.
 
 A run is chosen by its plusargs (``+test=NAME``). It starts with both resets at their minimum
 lengths, waits for the table clear and prints ``BENCH PASS`` as its last line, or
-``BENCH FAIL`` with the number of errors. A watchdog stops a run after 400,000 core cycles.
+``BENCH FAIL`` with the number of errors. A second test can follow in the same run
+(``+then=NAME``), and ``seq_zero`` follows ``commit_ranges`` so, because the bench has at most
+twelve runs. A watchdog stops a run after 400,000 core cycles.
 
 Units
 -----
@@ -57,10 +59,13 @@ run                    what it covers
                        no free slot, and a clear of every counter
 ``misframe``           framing and tag errors, OAM cells, the register map, static record
                        read-back and dispatch turns
-``commit_ranges``      the ID of revision 0x50570101, commits at each limit of ``cell_count`` and
+``commit_ranges``      the ID of revision 0x50570102, commits at each limit of ``cell_count`` and
                        ``sdu_max`` and in mode 0, refused commits among cells and timer closes, a
                        retry of word 3 alone, a refused commit with a descriptor parked, and
                        ``seq`` writes whose data would be out of range as static word 3
+``seq_zero``           after ``commit_ranges`` in its run: ``seq`` written as 0 in each mode,
+                       among cells of the VC and of others and in the first cycle served after
+                       the table clear, and a commit of zeros that disables a VC
 =====================  ===========================================================================
 
 ``make bench`` runs every entry in the simulator in four states. ``make bench-random`` runs
@@ -85,10 +90,19 @@ Checks beyond the model
   as 1 at each engine. Writes of state words 0 to 2 between staging writes must be refused and
   leave the staging register alone.
 - In ``commit_ranges`` both records of a VC are read before and after its refused commits and
-  must not change. The ID is compared with 0x50570101 itself, not with the design package.
+  must not change. The ID is compared with 0x50570102 itself, not with the design package.
   The run also writes ``seq`` with data that would be refused as static word 3 in modes 1, 2
   and 3. Each write must be answered OKAY and read back, and both records of the VC must be as
   before once ``seq`` is restored.
+- In ``seq_zero`` the sequence numbers of the written VCs are taken from the packets as the
+  sink received them, apart from the model, and must be 1 and 2 in the two packets after a
+  write of 0. To find the first cycle served after the table clear, the core reset starts one
+  cycle earlier in each try, always from a point where both clocks are in the same phase, so
+  the first write answered OKAY was served in that cycle. A nonzero write must be stored
+  there, and each mode's VC is then written 0 at the same offset, whose try one cycle later
+  must still be answered ERROR. The VC disabled by a commit of zeros must read back a static
+  record of zeros and its state record unchanged, and its next packet carries the ``seq`` it
+  kept.
 - In ``misframe`` each engine in turn gets five one-cell packets at once, more than it has
   room for, while the other engines take cells back to back. Round robin dispatch serves each
   waiting cell within one turn of the engines, so the last of the five packets must leave
diff --git a/tb/pwe_tb.sv b/tb/pwe_tb.sv
index f914181..940b54f 100644
--- a/tb/pwe_tb.sv
+++ b/tb/pwe_tb.sv
@@ -264,6 +264,31 @@ module pwe_tb;
   end
 
   // PACKET SCOREBOARD
+  // A test can watch a PW label, and the sequence number of each of its packets is then kept
+  // as the sink took it, apart from the model.
+  typedef struct {
+    int          label;
+    logic [15:0] seq;
+  } seen_seq_t;
+
+  bit        watched[int];
+  seen_seq_t seen_seqs[$];
+
+  function automatic void watch(input logic [19:0] label);
+    watched[int'(label)] = 1;
+  endfunction
+
+  function automatic void note_seq(input byte_queue_t packet);
+    int label;
+    if (packet.size() < 12) begin
+      return;
+    end
+    label = int'({packet[4], packet[5], packet[6][7:4]});
+    if (watched.exists(label)) begin
+      seen_seqs.push_back('{label, {packet[10], packet[11]}});
+    end
+  endfunction
+
   always @(posedge core_clk) begin
     while (u_sink.done.size() > 0) begin
       string message;
@@ -271,6 +296,7 @@ module pwe_tb;
       longint cycle;
       packet = u_sink.done.pop_front();
       cycle = u_sink.done_cycle.pop_front();
+      note_seq(packet);
       message = model.check_packet(packet, cycle);
       if (message != "") begin
         fail(message);
@@ -507,6 +533,7 @@ module pwe_tb;
 
   initial begin
     int seed;
+    string next_name;
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
@@ -519,6 +546,12 @@ module pwe_tb;
     core_reset(CORE_RESET_CYCLES);
     wait_init();
     u_tests.run(test_name);
+
+    // A second test can follow in the same run (+then=NAME), because the bench has at most
+    // twelve runs
+    if ($value$plusargs("then=%s", next_name)) begin
+      u_tests.run(next_name);
+    end
     finish();
   end
 
diff --git a/tb/pwe_tests.sv b/tb/pwe_tests.sv
index 5ac4381..7b8d863 100644
--- a/tb/pwe_tests.sv
+++ b/tb/pwe_tests.sv
@@ -23,6 +23,7 @@ module pwe_tests;
       "thresholds_timers": thresholds_timers();
       "misframe": misframe();
       "commit_ranges": commit_ranges();
+      "seq_zero": seq_zero();
       default: pwe_tb.fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -1717,4 +1718,286 @@ module pwe_tests;
     end
   endfunction
 
+  // SEQUENCE NUMBER ZERO
+  localparam logic [15:0] SEQ_BEFORE = 16'd40000;
+  localparam logic [15:0] SEQ_KEPT = 16'd21000;
+  localparam logic [15:0] SEQ_AT_CLEAR = 16'd5000;
+  localparam longint HCLK_PERIOD_PS = 2000;    // as pwe_tb drives hclk
+  localparam int CLEAR_WRITE_AT = 262;         // core cycles from the phase point to the write
+  localparam int SWEEP_TOP = 16;
+
+  task automatic seq_zero();
+    vc_list_t vcs;
+    vc_list_t background;
+    logic [1:0] modes[3];
+    int offset;
+
+    modes = '{MODE_N_TO_ONE, MODE_ONE_TO_ONE, MODE_SDU};
+    vcs = pick_vcs(12);
+    for (int index = 4; index < vcs.size(); index++) begin
+      background.push_back(vcs[index]);
+      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index],
+                                                   index % 2 ? MODE_ONE_TO_ONE : MODE_N_TO_ONE,
+                                                   $urandom_range(1, 4), 0, 0));
+    end
+    pwe_tb.ahb_sync();
+
+    // In mid-traffic, in each mode
+    for (int index = 0; index < 3; index++) begin
+      zero_in_traffic(vcs[index], modes[index], background);
+    end
+
+    // Static word 3 of zero disables a VC among the others' traffic
+    zero_commit(vcs[3], background);
+    wrap_up(vcs);
+
+    // In the first cycle served after the table clear. A nonzero write finds that cycle and
+    // must be stored there, then each mode's VC is written 0 in the same cycle.
+    first_served(vcs[0], SEQ_AT_CLEAR, SWEEP_TOP, offset);
+    void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vcs[0] + 12), {SEQ_AT_CLEAR, 16'h0}, RESP_OKAY,
+                      32'hFFFF_0000, $sformatf("seq of VC %0d written in the first cycle served",
+                                               vcs[0])));
+    pwe_tb.ahb_sync();
+    $display("seq write after the table clear: first served at reset offset %0d", offset);
+    for (int index = 0; index < 3; index++) begin
+      int found;
+      first_served(vcs[index], 16'h0, offset + 1, found);
+      if (found != offset) begin
+        pwe_tb.fail($sformatf("seq write to VC %0d first served at reset offset %0d, expected %0d",
+                              vcs[index], found, offset));
+      end
+      zero_after_clear(vcs[index], modes[index]);
+    end
+    wrap_up('{vcs[2]});
+  endtask
+
+  // Every cell of the VC is followed by three cells of other VCs, and the write is posted once
+  // its first packet or SDU has left and six cells of the second are in. The first carries
+  // SEQ_BEFORE, the two after the write 1 and 2. The one-to-one VC is written with every bit
+  // below seq set.
+  task automatic zero_in_traffic(input int vc, input logic [1:0] mode, input vc_list_t background);
+    static_cfg_t cfg;
+    cell_queue_t cells;
+    logic [31:0] data;
+    longint start;
+    int size;
+    int turn;
+    int held;
+
+    size = mode == MODE_N_TO_ONE ? 28 : 20;
+    cfg = pwe_tb.make_cfg(vc, mode, mode == MODE_SDU ? 1 : size, SDU_CELL_MAX, 0);
+    pwe_tb.configure(vc, cfg);
+    pwe_tb.set_seq(vc, SEQ_BEFORE);
+    pwe_tb.watch(cfg.pw_label);
+    pwe_tb.ahb_sync();
+
+    for (int unit = 0; unit < 3; unit++) begin
+      if (mode == MODE_SDU) begin
+        cells = {cells, pwe_tb.make_sdu(vc, size * 48 - 8, size * 48 - 8, 0, 0, '0)};
+      end else begin
+        repeat (size) begin
+          cells.push_back(pwe_tb.make_cell(vc, 3'b000, 0));
+        end
+      end
+    end
+    turn = 0;
+    foreach (cells[index]) begin
+      pwe_tb.send(cells[index], 0);
+      repeat (3) begin
+        pwe_tb.send_cell(background[turn], 3'b000, 0, 0);
+        turn = (turn + 1) % background.size();
+      end
+    end
+
+    start = pwe_tb.core_cycle;
+    while ((pwe_tb.model.vcs[vc].seq == SEQ_BEFORE || unit_cells(vc) < 6) &&
+           pwe_tb.core_cycle - start < 20000) begin
+      pwe_tb.cycles(1);
+    end
+    data = mode == MODE_ONE_TO_ONE ? 32'h0000_FFFF : 32'h0;
+    held = unit_cells(vc);
+    void'(post_seq(vc, data, RESP_OKAY, $sformatf("seq write of %08x to VC %0d in traffic", data,
+                                                  vc)));
+    pwe_tb.ahb_sync();
+    if (unit_cells(vc) < held) begin
+      pwe_tb.fail($sformatf("VC %0d closed its packet of %0d cells before the seq write's answer",
+                            vc, held));
+    end
+    pwe_tb.wait_idle(40000);
+    check_seqs(cfg.pw_label, '{int'(SEQ_BEFORE), 1, 2}, $sformatf("VC %0d in mode %0d", vc, mode));
+  endtask
+
+  // Cells of the VC's open packet or SDU that the intake has taken
+  function automatic int unit_cells(input int vc);
+    return mode_of(vc) == MODE_SDU ? pwe_tb.model.vcs[vc].sdu_cells : pwe_tb.model.open_cells(vc);
+  endfunction
+
+  // Disabling a VC without an open packet commits word 3 as 0, which is not a seq write, so
+  // its state record keeps every word and its next packet carries the seq it had
+  task automatic zero_commit(input int vc, input vc_list_t background);
+    static_cfg_t cfg;
+    logic [255:0] kept;
+    longint taken;
+
+    cfg = pwe_tb.make_cfg(vc, MODE_N_TO_ONE, 2, 0, 0);
+    pwe_tb.configure(vc, cfg);
+    pwe_tb.set_seq(vc, SEQ_KEPT);
+    pwe_tb.ahb_sync();
+    repeat (4) begin
+      pwe_tb.send_cell(vc, 3'b000, 0, 0);
+    end
+    pwe_tb.wait_idle(20000);
+    read_records(vc, kept);
+    if (kept[31:16] != 16'(pwe_tb.model.vcs[vc].seq)) begin
+      pwe_tb.fail($sformatf("VC %0d reads seq %0d before its commit of zeros, expected %0d", vc,
+                            kept[31:16], pwe_tb.model.vcs[vc].seq));
+    end
+
+    traffic(background, 400, 1, 0);
+    taken = pwe_tb.cells_taken;
+    while (pwe_tb.cells_taken < taken + 50) begin
+      pwe_tb.cycles(1);
+    end
+    pwe_tb.configure(vc, '0);
+    post_records(vc, {128'd0, kept[127:0]}, "after a commit of zeros");
+    pwe_tb.ahb_sync();
+    pwe_tb.wait_idle(40000);
+
+    cfg = pwe_tb.make_cfg(vc, MODE_ONE_TO_ONE, 1, 0, 0);
+    pwe_tb.configure(vc, cfg);
+    pwe_tb.watch(cfg.pw_label);
+    pwe_tb.ahb_sync();
+    pwe_tb.send_cell(vc, 3'b000, 0, 0);
+    pwe_tb.wait_idle(20000);
+    check_seqs(cfg.pw_label, '{int'(kept[31:16])}, $sformatf("VC %0d enabled again", vc));
+  endtask
+
+  // Core reset started `offset` core cycles after a point where both clocks are in one phase,
+  // and a seq write posted CLEAR_WRITE_AT cycles after that point. One cycle less of offset
+  // ends the table clear one cycle earlier against the write, so going down from the top, the
+  // first offset answered OKAY has the write served in the first cycle after the clear.
+  task automatic first_served(input int vc, input logic [15:0] value, input int top,
+                              output int offset);
+    offset = -1;
+    for (int step = top; step >= 0; step--) begin
+      longint start;
+      int id;
+      align_phase(start);
+      pwe_tb.cycles(step);
+      pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
+      while (now_ps() - start < CLEAR_WRITE_AT * core_ps()) begin
+        pwe_tb.cycles(1);
+      end
+      @(negedge pwe_tb.hclk);
+      id = post_seq(vc, {value, 16'h0}, ANY,
+                    $sformatf("seq write to VC %0d after a core reset", vc));
+      pwe_tb.ahb_sync();
+      if (control.resp_of[id] == RESP_OKAY) begin
+        offset = step;
+        break;
+      end
+      pwe_tb.wait_init();
+    end
+    if (offset < 0 || offset == top) begin
+      pwe_tb.fail($sformatf("seq write to VC %0d first answered OKAY at reset offset %0d, from %0d",
+                            vc, offset, top));
+    end
+  endtask
+
+  // The write of 0 in the first cycle served is stored as 1, and the next two packets of the
+  // VC, configured after it, carry 1 and 2
+  task automatic zero_after_clear(input int vc, input logic [1:0] mode);
+    static_cfg_t cfg;
+    int count;
+
+    void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vc + 12), 32'h0001_0000, RESP_OKAY, 32'hFFFF_0000,
+                      $sformatf("seq of VC %0d after a write of 0 in the first cycle served", vc)));
+    count = mode == MODE_N_TO_ONE ? 2 : 1;
+    cfg = pwe_tb.make_cfg(vc, mode, count, SDU_CELL_MAX, 0);
+    pwe_tb.configure(vc, cfg);
+    pwe_tb.watch(cfg.pw_label);
+    pwe_tb.ahb_sync();
+    repeat (2) begin
+      if (mode == MODE_SDU) begin
+        pwe_tb.send_sdu(vc, 100, 100, 0, 0, '0, 0);
+      end else begin
+        repeat (count) begin
+          pwe_tb.send_cell(vc, 3'b000, 0, 0);
+        end
+      end
+    end
+    pwe_tb.wait_idle(20000);
+    check_seqs(cfg.pw_label, '{1, 2}, $sformatf("VC %0d in mode %0d after the table clear", vc,
+                                                mode));
+  endtask
+
+  function automatic int post_seq(input int vc, input logic [31:0] data, input int resp,
+                                  input string what);
+    int id;
+    id = pwe_tb.post(1, TABLE_STATE + 18'(16 * vc + 12), data, resp, 0, what);
+    control.set_action(id, ACTION_SEQ, vc, 128'(data[31:16]));
+    return id;
+  endfunction
+
+  // Sequence numbers the sink saw on a watched label, against those given
+  function automatic void check_seqs(input logic [19:0] label, input int want[$],
+                                     input string what);
+    string seen_text;
+    string want_text;
+    int seen[$];
+    bit same;
+    foreach (pwe_tb.seen_seqs[index]) begin
+      if (pwe_tb.seen_seqs[index].label == int'(label)) begin
+        seen.push_back(int'(pwe_tb.seen_seqs[index].seq));
+      end
+    end
+    same = seen.size() == want.size();
+    seen_text = "";
+    want_text = "";
+    foreach (seen[index]) begin
+      seen_text = {seen_text, $sformatf(" %0d", seen[index])};
+      same &= index < want.size() && seen[index] == want[index];
+    end
+    foreach (want[index]) begin
+      want_text = {want_text, $sformatf(" %0d", want[index])};
+    end
+    if (!same) begin
+      pwe_tb.fail($sformatf("%s: packets carry seq%s, expected%s", what, seen_text, want_text));
+    end
+  endfunction
+
+  // PHASE OF THE TWO CLOCKS
+  // Both return to one phase every least common multiple of their periods (1,000 core cycles
+  // at 678 ps), so that a sequence started there sees the same crossing each time.
+  function automatic longint core_ps();
+    return 2 * longint'(pwe_tb.core_period_ns * 500.0);
+  endfunction
+
+  // The time goes through a real variable, because Verilator truncates $realtime to whole
+  // nanoseconds inside the conversion
+  function automatic longint now_ps();
+    real moment;
+    moment = $realtime;
+    return longint'(moment * 1000.0);
+  endfunction
+
+  task automatic align_phase(output longint start);
+    longint common;
+    longint low;
+    longint high;
+    low = core_ps();
+    high = HCLK_PERIOD_PS;
+    while (high != 0) begin
+      longint rest;
+      rest = low % high;
+      low = high;
+      high = rest;
+    end
+    common = core_ps() / low * HCLK_PERIOD_PS;
+    do begin
+      pwe_tb.cycles(1);
+    end while ((now_ps() - core_ps() / 2) % common != 0);
+    start = now_ps();
+  endtask
+
 endmodule
