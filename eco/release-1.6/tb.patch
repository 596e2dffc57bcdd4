diff --git a/design.json b/design.json
index 5693863..0b68c37 100644
--- a/design.json
+++ b/design.json
@@ -55,9 +55,9 @@
       "+test=ahb_stall",
       "+test=reconfig",
       "+test=first_packets",
-      "+test=thresholds_timers",
+      "+test=thresholds_timers +then=no_timer_fill",
       "+test=misframe",
-      "+test=commit_ranges"
+      "+test=commit_ranges +then=seq_zero"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index ef97cdf..0e86647 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,10 @@ the state words of the run's VCs are read and compared with the model.
 
 A run is chosen by its plusargs (``+test=NAME``). It starts with both resets at their minimum
 lengths, waits for the table clear and prints ``BENCH PASS`` as its last line, or
-``BENCH FAIL`` with the number of errors. A watchdog stops a run after 400,000 core cycles.
+``BENCH FAIL`` with the number of errors. A second test can follow in the same run
+(``+then=NAME``). ``seq_zero`` follows ``commit_ranges`` so, and ``no_timer_fill`` follows
+``thresholds_timers``, because the bench has at most twelve runs. A watchdog stops a run after
+400,000 core cycles.
 
 Units
 -----
@@ -39,9 +42,12 @@ Runs
 =====================  ===========================================================================
 run                    what it covers
 =====================  ===========================================================================
-``workload``           6,000 cells at full offered load over 64 VCs in turn, mostly N-to-one,
-                       and the throughput figure, which must stay at or below 4.0 cycles a cell
-``random_order``       96 VCs in random order, then every cell on one engine
+``workload``           8,000 cells at full offered load over 64 VCs, mostly N-to-one, each
+                       cell's VC drawn at random, then 4,000 over the VCs of four engines alone.
+                       Both must stay at or below 4.0 cycles a cell, and the first is the
+                       throughput figure
+``random_order``       96 VCs in random order at no more than 4.0 cycles a cell, then every cell
+                       on one engine
 ``port_major``         VCs numbered by port (``32 * port + k``), all ports in turn
 ``pkt_ready_toggle``   ``pkt_ready`` toggling at random, with SDUs and CLP cells
 ``sdu_lengths``        every SDU length from 1 to 96 bytes, the 192-cell limit, CRC and length
@@ -55,12 +61,18 @@ run                    what it covers
 ``first_packets``      fresh slots after power-on and after a core reset, at full rate
 ``thresholds_timers``  time base, concatenation timers at the sweep's wrap, the CLP1 threshold,
                        no free slot, and a clear of every counter
+``no_timer_fill``      after ``thresholds_timers`` in its run: from a core reset, 80 VCs in modes
+                       1 and 2 with 28-cell packets and timer 0 get 26 cells each, 32 more than
+                       the buffer holds, then two more each
 ``misframe``           framing and tag errors, OAM cells, the register map, static record
                        read-back and dispatch turns
-``commit_ranges``      the ID of revision 0x50570101, commits at each limit of ``cell_count`` and
+``commit_ranges``      the ID of revision 0x50570103, commits at each limit of ``cell_count`` and
                        ``sdu_max`` and in mode 0, refused commits among cells and timer closes, a
                        retry of word 3 alone, a refused commit with a descriptor parked, and
                        ``seq`` writes whose data would be out of range as static word 3
+``seq_zero``           after ``commit_ranges`` in its run: ``seq`` written as 0 in each mode,
+                       among cells of the VC and of others and in the first cycle served after
+                       the table clear, and a commit of zeros that disables a VC
 =====================  ===========================================================================
 
 ``make bench`` runs every entry in the simulator in four states. ``make bench-random`` runs
@@ -75,6 +87,10 @@ Checks beyond the model
   table clear is done, and neither is unknown once the core is out of reset.
 - The packet bus holds a beat while ``pkt_ready`` is low, frames every packet with one
   ``pkt_sop`` and one ``pkt_eop`` and has no unknown bit in a valid beat.
+- In ``workload`` a cycle with a beat offered and ``cell_ready`` low makes the cycles per cell
+  exceed 4.0, and the bench prints the count of such cycles for each phase. The second phase
+  gives each of the four engines one cell in 16 cycles on average, the rate each must
+  sustain, and prints its figure as ``four_engine_cycles_per_cell``.
 - Every AHB access ends within 25 ``hclk`` cycles of its address phase, with a two-cycle
   ERROR where one is due.
 - Every write of static words 0 to 2 that the bench posts has its four reserved bits at zero.
@@ -85,14 +101,30 @@ Checks beyond the model
   as 1 at each engine. Writes of state words 0 to 2 between staging writes must be refused and
   leave the staging register alone.
 - In ``commit_ranges`` both records of a VC are read before and after its refused commits and
-  must not change. The ID is compared with 0x50570101 itself, not with the design package.
+  must not change. The ID is compared with 0x50570103 itself, not with the design package.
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
+- In ``no_timer_fill`` at least one cell must be refused in the 26 rounds, a packet must
+  leave, and some VC must be left with no open packet, closed by its refused cell. Once the
+  two more rounds have drained, no VC holds more than two cells and ``FREE_SLOTS`` is 2,048
+  less the cells held. A cell to a VC that had a cell refused and one to a VC outside the 80
+  must then be stored with no further refusal, and ``FREE_SLOTS`` must read 2,048 after
+  commits close the open packets.
 - In ``misframe`` each engine in turn gets five one-cell packets at once, more than it has
   room for, while the other engines take cells back to back. Round robin dispatch serves each
   waiting cell within one turn of the engines, so the last of the five packets must leave
-  within 60 cells of the stream. Run watch-1 took 24 to 40.
+  within 60 cells of the stream. Run watch-1 took 24 to 40, and run dispatch-1, with three
+  beats a cell on the dispatch bus, 13 to 17.
 
 The bank macro model ``fakeram7_256x256`` also checks how the cell buffer is used, because
 its pins are the only place where every netlist and the RTL show a bank write. A read of a
@@ -147,6 +179,7 @@ sequence at the ports can tell it from the design, and open otherwise.
 seed  draw     number  change                                                              closed
 ====  =======  ======  ==================================================================  ===========
 0     all      4       ``pwe_wxbar.sv:45``, ``~read_waited`` inverted in ``urgent``        argued
+0     control  101     ``pwe.sv:201``, ``disp_valid`` stuck at 1 at engine 2               argued
 1     all      0       ``pwe_intake.sv:341``, ``turn[7]`` inverted                         open
 1     all      2       ``pwe_engine.sv:202``, hold value of ``op_access`` inverted         argued
 1     all      9       ``op_wdata[2]`` stuck at 0 at the static macro of engine 6          killed
@@ -180,7 +213,8 @@ Each argument rests on a property of the RTL, which the simulator's runs assert
 ``tb/pwe_probes.sv``, bound into the design's modules. That file stays out of the sign-off
 bench, whose rules forbid reaching into the design, and its assertions hold in every run of
 ``make bench``. Each assertion was seen to fail once, inverted or on a run that writes a
-reserved bit.
+reserved bit, and ``idle_beat_zero`` on a copy of the RTL whose ``send_beat`` stays at 3
+after a cell (run dispatch-1).
 
 Write order at the banks
 ~~~~~~~~~~~~~~~~~~~~~~~~
@@ -211,7 +245,7 @@ state word write-back and the descriptor, take it only in the build stage, which
 clears and which always follows a decide stage. The probe ``build_after_decide`` asserts
 that order.
 
-``send_beat`` (control mutant 95 of seed 1) is loaded with 0 by every launch and used only
+``send_beat`` (control mutant 95 of seed 1) is loaded with 1 by every launch and used only
 while ``send_busy`` is high, which reset clears and only a launch sets. The probe
 ``send_after_launch`` asserts that.
 
@@ -250,6 +284,17 @@ In ``pwe_ahb`` the acknowledge is still seen in the cycle after a take, so ``~ac
 already blocks a new request where control mutant 107 of seed 4 drops ``~answered``. The
 probe ``answered_after_ack`` asserts it.
 
+Dispatch valid at one engine
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Control mutant 101 of seed 0 was drawn once the dispatch bus carried three beats a cell (run
+dispatch-1). It holds ``disp_valid`` high at engine 2's receive register, which would then
+take a beat whenever the bus is idle with ``disp_engine`` still on engine 2 and
+``disp_beat`` at 1 to 3. That never happens, because ``send_beat`` wraps from 3 to 0 with
+each cell's last beat and reset clears it, so an idle bus shows beat 0, which no engine
+takes. The probe ``idle_beat_zero`` asserts that ``disp_beat`` is 0 whenever ``disp_valid``
+is low.
+
 Capture edge of one pool register
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -299,3 +344,7 @@ seed  all, before       all, now          control, before     control, now
 
 The check asks for 26 of 30 and 14 of 20. The default draw, which sign-off uses, passes, and
 so do seeds 2 to 4. Seed 1 stays one short, with two survivors open and four argued.
+
+With three beats a cell on the dispatch bus the default draw catches 29 of 30 and 19 of 20
+(run dispatch-1), the new survivor being control mutant 101. Seeds 1 to 4 were not drawn
+again on that RTL.
diff --git a/tb/pwe_probes.sv b/tb/pwe_probes.sv
index 5442b3a..b294fff 100644
--- a/tb/pwe_probes.sv
+++ b/tb/pwe_probes.sv
@@ -50,10 +50,12 @@ module pwe_engine_probe (
 endmodule
 
 module pwe_intake_probe (
-  input logic clk,
-  input logic rst,
-  input logic launch,
-  input logic send_busy
+  input logic       clk,
+  input logic       rst,
+  input logic       launch,
+  input logic       send_busy,
+  input logic       disp_valid,
+  input logic [1:0] disp_beat
 );
 
   logic launched;                       // a launch since reset
@@ -69,6 +71,7 @@ module pwe_intake_probe (
   always_ff @(posedge clk) begin
     if (!rst) begin
       send_after_launch: assert (!send_busy || launched);
+      idle_beat_zero: assert (disp_valid || disp_beat == 2'd0);
     end
   end
 
diff --git a/tb/pwe_tb.sv b/tb/pwe_tb.sv
index f914181..6599c67 100644
--- a/tb/pwe_tb.sv
+++ b/tb/pwe_tb.sv
@@ -186,11 +186,13 @@ module pwe_tb;
   longint last_cell_cycle;
   longint sop_cycle;
   int     beat_count;
+  longint phase_held;                    // cycles since the phase began with a beat held by cell_ready
 
   initial begin
     cells_taken = 0;
     phase_cells = 0;
     phase_first_cycle = -1;
+    phase_held = 0;
     last_cell_cycle = 0;
     sop_cycle = 0;
     beat_count = 0;
@@ -199,6 +201,7 @@ module pwe_tb;
   function automatic void mark_phase();
     phase_cells = cells_taken;
     phase_first_cycle = -1;
+    phase_held = 0;
   endfunction
 
   // Core cycles per cell taken since the phase began, first beat to last
@@ -209,6 +212,12 @@ module pwe_tb;
     return real'(last_cell_cycle - phase_first_cycle + 1) / real'(cells_taken - phase_cells);
   endfunction
 
+  function automatic string phase_summary();
+    return $sformatf("%0d cells in %0d core cycles, %0d cycles with a beat held by cell_ready",
+                     cells_taken - phase_cells,
+                     phase_first_cycle < 0 ? 0 : last_cell_cycle - phase_first_cycle + 1, phase_held);
+  endfunction
+
   always @(posedge core_clk) begin
     core_cycle++;
     errors.cycle = core_cycle;
@@ -244,6 +253,10 @@ module pwe_tb;
       end
     end
 
+    if (cell_valid === 1'b1 && cell_ready !== 1'b1) begin
+      phase_held++;
+    end
+
     if (cell_valid === 1'b1 && cell_ready === 1'b1) begin
       model.beat(cell_sop, cell_data, core_cycle);
       if (cell_sop) begin
@@ -264,6 +277,31 @@ module pwe_tb;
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
@@ -271,6 +309,7 @@ module pwe_tb;
       longint cycle;
       packet = u_sink.done.pop_front();
       cycle = u_sink.done_cycle.pop_front();
+      note_seq(packet);
       message = model.check_packet(packet, cycle);
       if (message != "") begin
         fail(message);
@@ -507,6 +546,7 @@ module pwe_tb;
 
   initial begin
     int seed;
+    string next_name;
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
@@ -519,6 +559,12 @@ module pwe_tb;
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
index 5ac4381..ff34c50 100644
--- a/tb/pwe_tests.sv
+++ b/tb/pwe_tests.sv
@@ -21,8 +21,10 @@ module pwe_tests;
       "reconfig": reconfig();
       "first_packets": first_packets();
       "thresholds_timers": thresholds_timers();
+      "no_timer_fill": no_timer_fill();
       "misframe": misframe();
       "commit_ranges": commit_ranges();
+      "seq_zero": seq_zero();
       default: pwe_tb.fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -158,27 +160,50 @@ module pwe_tests;
   endtask
 
   function automatic void check_rate(input string what, input real rate, input real limit);
-    $display("%s: %0.3f core cycles per cell", what, rate);
+    $display("%s: %0.4f core cycles per cell", what, rate);
     if (rate > limit) begin
-      pwe_tb.fail($sformatf("%s: %0.3f core cycles per cell, goal %0.1f", what, rate, limit));
+      pwe_tb.fail($sformatf("%s: %0.4f core cycles per cell, goal %0.1f", what, rate, limit));
     end
   endfunction
 
   // WORKLOAD
-  // Full offered load in turn over a block of 64 VCs numbered in sequence, as they are
-  // provisioned, mostly N-to-one; gives the throughput figure
+  // Full offered load over a block of 64 VCs numbered in sequence, as they are provisioned,
+  // mostly N-to-one, each cell's VC drawn at random; gives the throughput figure. The VCs of
+  // four engines then take the same load alone, one cell in 16 cycles for each engine on
+  // average.
   task automatic workload();
     vc_list_t vcs;
+    vc_list_t four;
     int cells;
-    cells = 6000;
+    int engines[$];
+    cells = 8000;
     void'($value$plusargs("cells=%d", cells));
     vcs = vc_block(64);
     configure_mix(vcs, 6, 6, 28);
     pwe_tb.mark_phase();
-    traffic(vcs, cells, 0, 5);
-    pwe_tb.wait_idle(100000);
-    $display("FIGURE cycles_per_cell %0.3f", pwe_tb.phase_rate());
+    traffic(vcs, cells, 1, 5);
+    pwe_tb.wait_idle(100000 + 4 * cells);
+    $display("FIGURE cycles_per_cell %0.4f", pwe_tb.phase_rate());
+    $display("workload: %s", pwe_tb.phase_summary());
     check_rate("workload", pwe_tb.phase_rate(), RATE_GOAL);
+
+    // Four engines
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      engines.push_back(engine);
+    end
+    engines.shuffle();
+    foreach (vcs[index]) begin
+      if (int'(engine_of(11'(vcs[index]), ENGINE_BITS)) inside {engines[0:3]}) begin
+        four.push_back(vcs[index]);
+      end
+    end
+    pwe_tb.mark_phase();
+    traffic(four, cells / 2, 1, 5);
+    pwe_tb.wait_idle(100000 + 2 * cells);
+    $display("FIGURE four_engine_cycles_per_cell %0.4f", pwe_tb.phase_rate());
+    $display("four engines %0d %0d %0d %0d: %s", engines[0], engines[1], engines[2], engines[3],
+             pwe_tb.phase_summary());
+    check_rate("four engines", pwe_tb.phase_rate(), RATE_GOAL);
     wrap_up(vcs);
   endtask
 
@@ -189,7 +214,7 @@ module pwe_tests;
     pwe_tb.mark_phase();
     traffic(vcs, 3000, 1, 5);
     pwe_tb.wait_idle(100000);
-    $display("random order: %0.3f core cycles per cell", pwe_tb.phase_rate());
+    check_rate("random order", pwe_tb.phase_rate(), RATE_GOAL);
     wrap_up(vcs);
 
     // Every cell for one engine: the engine's own peak rate
@@ -959,7 +984,9 @@ module pwe_tests;
     return 1;
   endfunction
 
-  // Completes each open packet with fresh cells, so that every refused cell is accounted for
+  // Completes each open packet with fresh cells, so that every refused cell is accounted for.
+  // A VC whose packet a refusal closed can hold refused cells and no open packet, and gets a
+  // whole packet.
   task automatic fill_open(input vc_list_t vcs);
     int ids[$];
     foreach (vcs[index]) begin
@@ -969,7 +996,7 @@ module pwe_tests;
     foreach (vcs[index]) begin
       int cells;
       cells = control.value_of[ids[index]][31:24];
-      if (cells > 0) begin
+      if (cells > 0 || pwe_tb.model.vcs[vcs[index]].stream.size() > 0) begin
         repeat (pwe_tb.model.vcs[vcs[index]].cfg.cell_count - cells) begin
           pwe_tb.send_cell(vcs[index], 3'b000, 0, 0);
         end
@@ -985,6 +1012,133 @@ module pwe_tests;
     end
   endtask
 
+  // CELL MODES WITHOUT A TIMER OVER THE WHOLE BUFFER
+  // From reset, 80 VCs in modes 1 and 2 with 28-cell packets and timer 0 get 26 rounds of one
+  // cell each, 32 cells more than the buffer holds, and then two more rounds. Packets must
+  // leave, a VC whose cell was refused and another VC must store cells again, and every slot
+  // must come back once the last open packets are closed.
+  task automatic no_timer_fill();
+    vc_list_t vcs;
+    vc_list_t others;
+    vc_list_t closed;
+    int other;
+    int ids[$];
+    int matched;
+    int held;
+    logic [31:0] refused;
+    logic [31:0] packets;
+    logic [31:0] free;
+    logic [31:0] cells_before;
+    logic [31:0] cells_after;
+    logic [31:0] refused_after;
+
+    pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
+    pwe_tb.wait_init();
+    vcs = pick_vcs(80);
+    others = pick_other_vcs(1, vcs);
+    other = others[0];
+    foreach (vcs[index]) begin
+      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], index % 2 == 0 ? MODE_N_TO_ONE : MODE_ONE_TO_ONE,
+                                                   28, 0, 0));
+      pwe_tb.model.allow_refusals(vcs[index], 1);
+    end
+    pwe_tb.configure(other, pwe_tb.make_cfg(other, MODE_N_TO_ONE, 1, 0, 0));
+    pwe_tb.ahb_sync();
+    pwe_tb.idle_quiet = 3000;
+
+    // 26 rounds
+    rounds(vcs, 26);
+    pwe_tb.wait_idle(100000);
+    pwe_tb.fetch(REG_COUNTERS + 18'(4 * EV_NO_BUFFER), refused);
+    pwe_tb.fetch(REG_COUNTERS + 18'(4 * EV_PACKET_OUT), packets);
+    $display("no timer, 26 rounds: %0d cells refused, %0d packets out", refused, packets);
+    if (refused == 0) begin
+      pwe_tb.fail("no cell refused in 26 rounds over the buffer");
+    end
+    if (packets == 0) begin
+      pwe_tb.fail("no packet left after the buffer ran out");
+    end
+    pwe_tb.check_counters("after 26 rounds without a timer");
+
+    // VCs left with no open packet had it closed by a refused cell
+    foreach (vcs[index]) begin
+      ids.push_back(pwe_tb.post_fetch(TABLE_STATE + 18'(16 * vcs[index] + 12), "open flag"));
+    end
+    pwe_tb.ahb_sync();
+    foreach (vcs[index]) begin
+      if (control.value_of[ids[index]][0] == 1'b0) begin
+        closed.push_back(vcs[index]);
+      end
+    end
+    $display("no timer, 26 rounds: %0d VCs closed by a refused cell", closed.size());
+    if (closed.size() == 0) begin
+      pwe_tb.fail("no open packet closed by a refused cell");
+    end
+
+    // Two more rounds. Once drained, no VC holds more than their two cells, and every other
+    // slot is free.
+    rounds(vcs, 2);
+    pwe_tb.wait_idle(100000);
+    ids.delete();
+    foreach (vcs[index]) begin
+      ids.push_back(pwe_tb.post_fetch(TABLE_STATE + 18'(16 * vcs[index] + 4), "open cells"));
+    end
+    pwe_tb.ahb_sync();
+    held = 0;
+    foreach (vcs[index]) begin
+      held += control.value_of[ids[index]][31:24];
+    end
+    pwe_tb.fetch(REG_FREE_SLOTS, free);
+    $display("no timer, 28 rounds: %0d cells held, FREE_SLOTS %0d", held, free);
+    if (held > 2 * vcs.size() || free != SLOTS - held) begin
+      pwe_tb.fail($sformatf("FREE_SLOTS %0d with %0d cells held after the traffic drained", free, held));
+    end
+
+    // One cell each to a VC that had a cell refused and to another VC
+    pwe_tb.fetch(REG_COUNTERS + 18'(4 * EV_NO_BUFFER), refused);
+    matched = pwe_tb.model.packets_matched;
+    pwe_tb.send_cell(other, 3'b000, 0, 0);
+    pwe_tb.wait_idle(20000);
+    if (pwe_tb.model.packets_matched != matched + 1) begin
+      pwe_tb.fail($sformatf("VC %0d sent %0d packets for one cell after the buffer ran out", other,
+                            pwe_tb.model.packets_matched - matched));
+    end
+    if (closed.size() > 0) begin
+      pwe_tb.fetch(TABLE_STATE + 18'(16 * closed[0] + 4), cells_before);
+      pwe_tb.send_cell(closed[0], 3'b000, 0, 0);
+      pwe_tb.wait_idle(20000);
+      pwe_tb.fetch(TABLE_STATE + 18'(16 * closed[0] + 4), cells_after);
+      if (cells_after[31:24] != (cells_before[31:24] + 1) % 28) begin
+        pwe_tb.fail($sformatf("VC %0d holds %0d cells after one more to %0d", closed[0],
+                              cells_after[31:24], cells_before[31:24]));
+      end
+    end
+    pwe_tb.fetch(REG_COUNTERS + 18'(4 * EV_NO_BUFFER), refused_after);
+    if (refused_after != refused) begin
+      pwe_tb.fail($sformatf("%0d cells refused after the buffer drained", refused_after - refused));
+    end
+
+    // Closing the open packets gives back every slot
+    vcs.push_back(other);
+    pwe_tb.close_all(vcs);
+    pwe_tb.model.settle_refusals();
+    pwe_tb.fetch(REG_FREE_SLOTS, free);
+    if (free != SLOTS) begin
+      pwe_tb.fail($sformatf("FREE_SLOTS %0d with every packet closed", free));
+    end
+    pwe_tb.idle_quiet = 200;
+    wrap_up(vcs);
+  endtask
+
+  // One cell to each VC in turn, back to back
+  function automatic void rounds(input vc_list_t vcs, input int count);
+    repeat (count) begin
+      foreach (vcs[index]) begin
+        pwe_tb.send_cell(vcs[index], 3'b000, 0, 0);
+      end
+    end
+  endfunction
+
   // FRAMING, TAGS, OAM CELLS AND THE REGISTER MAP
   task automatic misframe();
     vc_list_t vcs;
@@ -1717,4 +1871,286 @@ module pwe_tests;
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
