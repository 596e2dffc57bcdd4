// Test sequences of the interworking engine testbench, run by name from the top.
module pwe_tests;

  import pwe_pkg::*;
  import pwe_model_pkg::*;
  import pwe_tb_pkg::*;

  typedef int vc_list_t[$];

  localparam real RATE_GOAL = 4.0;

  task automatic run(input string name);
    case (name)
      "workload": workload();
      "random_order": random_order();
      "port_major": port_major();
      "pkt_ready_toggle": pkt_ready_toggle();
      "sdu_lengths": sdu_lengths();
      "resets": resets();
      "ahb_stall": ahb_stall();
      "reconfig": reconfig();
      "first_packets": first_packets();
      "thresholds_timers": thresholds_timers();
      "misframe": misframe();
      "commit_ranges": commit_ranges();
      default: pwe_tb.fail($sformatf("no test named %s", name));
    endcase
  endtask

  // HELPERS
  function automatic vc_list_t pick_vcs(input int count);
    vc_list_t none;
    return pick_other_vcs(count, none);
  endfunction

  function automatic vc_list_t pick_other_vcs(input int count, input vc_list_t taken);
    vc_list_t vcs;
    bit used[int];
    foreach (taken[index]) begin
      used[taken[index]] = 1;
    end
    while (vcs.size() < count) begin
      int vc;
      vc = $urandom_range(0, VCS - 1);
      if (!used.exists(vc)) begin
        used[vc] = 1;
        vcs.push_back(vc);
      end
    end
    return vcs;
  endfunction

  // The VC that an engine keeps at the given local index
  function automatic int vc_at(input int engine, input int local_index);
    for (int low = 0; low < ENGINES; low++) begin
      if (engine_of(11'(local_index * ENGINES + low), ENGINE_BITS) == 3'(engine)) begin
        return local_index * ENGINES + low;
      end
    end
    return -1;
  endfunction

  function automatic vc_list_t vc_block(input int count);
    vc_list_t vcs;
    int first;
    first = $urandom_range(0, VCS / count - 1) * count;
    for (int index = 0; index < count; index++) begin
      vcs.push_back(first + index);
    end
    return vcs;
  endfunction

  function automatic logic [1:0] mode_of(input int vc);
    return pwe_tb.model.vcs[vc].cfg.mode;
  endfunction

  // The next cells a VC sends: one cell, or the cells of one SDU
  function automatic cell_queue_t next_unit(input int vc, input int clp_percent);
    cell_queue_t cells;
    if (mode_of(vc) == MODE_SDU) begin
      int length;
      logic [255:0] clp_mask;
      length = $urandom_range(1, 240);
      clp_mask = '0;
      if ($urandom_range(0, 99) < clp_percent) begin
        clp_mask[$urandom_range(0, 5)] = 1'b1;
      end
      cells = pwe_tb.make_sdu(vc, length, length, 0, 1'($urandom), clp_mask);
    end else begin
      logic [2:0] pti;
      pti = 3'($urandom_range(0, 3));
      if ($urandom_range(0, 49) == 0) begin
        pti = 3'($urandom_range(4, 5));
      end
      cells.push_back(pwe_tb.make_cell(vc, pti, $urandom_range(0, 99) < clp_percent));
    end
    return cells;
  endfunction

  // Queues cells for the VCs at full offered load, in turn or at random; SDUs are interleaved
  // by cell and finished at the end.
  function automatic void traffic(input vc_list_t vcs, input int total, input bit random_order,
                                  input int clp_percent);
    cell_queue_t backlog[int];
    int turn;
    turn = 0;
    for (int sent = 0; sent < total; sent++) begin
      int vc;
      if (random_order) begin
        vc = vcs[$urandom_range(0, vcs.size() - 1)];
      end else begin
        vc = vcs[turn];
        turn = (turn + 1) % vcs.size();
      end
      if (!backlog.exists(vc) || backlog[vc].size() == 0) begin
        backlog[vc] = next_unit(vc, clp_percent);
      end
      pwe_tb.send(backlog[vc].pop_front(), 0);
    end
    foreach (backlog[vc]) begin
      while (backlog[vc].size() > 0) begin
        pwe_tb.send(backlog[vc].pop_front(), 0);
      end
    end
  endfunction

  // Configures a mix of modes: mostly N-to-one, some one-to-one and SDU VCs
  task automatic configure_mix(input vc_list_t vcs, input int one_to_one, input int sdu,
                               input int max_cells);
    foreach (vcs[index]) begin
      int vc;
      vc = vcs[index];
      if (index < one_to_one) begin
        pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_ONE_TO_ONE, $urandom_range(1, max_cells), 0, 0));
      end else if (index < one_to_one + sdu) begin
        pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_SDU, 1, SDU_CELL_MAX, 0));
      end else begin
        pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_N_TO_ONE, $urandom_range(1, max_cells), 0, 0));
      end
    end
    pwe_tb.ahb_sync();
  endtask

  // Ends a run: closes every VC, then checks the output, the running state (nothing held,
  // the model's next sequence number), the free slots and the counters
  task automatic wrap_up(input vc_list_t vcs);
    pwe_tb.close_all(vcs);
    foreach (vcs[index]) begin
      void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vcs[index] + 4), 0, RESP_OKAY, 32'hFF00_0000,
                        $sformatf("cells of VC %0d at idle", vcs[index])));
      void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vcs[index] + 12),
                        {16'(pwe_tb.model.vcs[vcs[index]].seq), 16'h0}, RESP_OKAY, 32'hFFFF_0003,
                        $sformatf("sequence and flags of VC %0d at idle", vcs[index])));
    end
    pwe_tb.ahb_sync();
    pwe_tb.check_free("at idle");
    pwe_tb.check_counters("at idle");
  endtask

  function automatic void check_rate(input string what, input real rate, input real limit);
    $display("%s: %0.3f core cycles per cell", what, rate);
    if (rate > limit) begin
      pwe_tb.fail($sformatf("%s: %0.3f core cycles per cell, goal %0.1f", what, rate, limit));
    end
  endfunction

  // WORKLOAD
  // Full offered load in turn over a block of 64 VCs numbered in sequence, as they are
  // provisioned, mostly N-to-one; gives the throughput figure
  task automatic workload();
    vc_list_t vcs;
    int cells;
    cells = 6000;
    void'($value$plusargs("cells=%d", cells));
    vcs = vc_block(64);
    configure_mix(vcs, 6, 6, 28);
    pwe_tb.mark_phase();
    traffic(vcs, cells, 0, 5);
    pwe_tb.wait_idle(100000);
    $display("FIGURE cycles_per_cell %0.3f", pwe_tb.phase_rate());
    check_rate("workload", pwe_tb.phase_rate(), RATE_GOAL);
    wrap_up(vcs);
  endtask

  task automatic random_order();
    vc_list_t vcs;
    vcs = pick_vcs(96);
    configure_mix(vcs, 8, 8, 20);
    pwe_tb.mark_phase();
    traffic(vcs, 3000, 1, 5);
    pwe_tb.wait_idle(100000);
    $display("random order: %0.3f core cycles per cell", pwe_tb.phase_rate());
    wrap_up(vcs);

    // Every cell for one engine: the engine's own peak rate
    vcs.delete();
    for (int vc = 0; vcs.size() < 32; vc++) begin
      if (engine_of(11'(vc), ENGINE_BITS) == 1) begin
        vcs.push_back(vc);
      end
    end
    configure_mix(vcs, 0, 0, 28);
    pwe_tb.mark_phase();
    traffic(vcs, 600, 1, 0);
    pwe_tb.wait_idle(100000);
    $display("one engine: %0.3f core cycles per cell", pwe_tb.phase_rate());
    wrap_up(vcs);
  endtask

  // VCs numbered by port, 32 * port + k, all ports in turn
  task automatic port_major();
    vc_list_t vcs;
    for (int k = 0; k < 2; k++) begin
      for (int port = 0; port < 64; port++) begin
        vcs.push_back(32 * port + k);
      end
    end
    foreach (vcs[index]) begin
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_N_TO_ONE,
                                                   $urandom_range(1, 12), 0, 0));
    end
    pwe_tb.ahb_sync();
    pwe_tb.mark_phase();
    traffic(vcs, 3000, 0, 5);
    pwe_tb.wait_idle(100000);
    $display("port-major order: %0.3f core cycles per cell", pwe_tb.phase_rate());
    wrap_up(vcs);
  endtask

  // PACKET BUS BACKPRESSURE
  task automatic pkt_ready_toggle();
    vc_list_t vcs;
    longint beats;
    longint ready_cycles;
    vcs = pick_vcs(48);
    configure_mix(vcs, 6, 8, 28);
    pwe_tb.u_sink.set_ready(1);
    beats = pwe_tb.u_sink.beats;
    ready_cycles = pwe_tb.u_sink.ready_cycles;
    pwe_tb.mark_phase();
    traffic(vcs, 2500, 1, 10);
    pwe_tb.wait_idle(200000);
    beats = pwe_tb.u_sink.beats - beats;
    ready_cycles = pwe_tb.u_sink.ready_cycles - ready_cycles;
    $display("pkt_ready toggled: %0.3f core cycles per cell", pwe_tb.phase_rate());
    $display("packet bus: %0d beats in %0d ready cycles", beats, ready_cycles);
    pwe_tb.u_sink.set_ready(0);
    wrap_up(vcs);
  endtask

  // AAL5 SDU LENGTHS AND ERRORS
  task automatic sdu_lengths();
    vc_list_t vcs;
    int big;
    int limited;
    int timed;
    logic [31:0] first_count;
    logic [31:0] count;

    // Every length from 1 to 96 on four VCs, interleaved by cell
    vcs = pick_vcs(7);
    for (int index = 0; index < 4; index++) begin
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_SDU, 1, SDU_CELL_MAX, 0));
    end
    pwe_tb.ahb_sync();
    every_length(vcs);
    pwe_tb.wait_idle(100000);
    pwe_tb.check_free("after SDUs of 1 to 96 bytes");

    // Near the limit: 191 and 192 cells pass, 194 cells are over it
    big = vcs[4];
    pwe_tb.configure(big, pwe_tb.make_cfg(big, MODE_SDU, 1, SDU_CELL_MAX, 0));
    pwe_tb.ahb_sync();
    pwe_tb.send_sdu(big, 191 * 48 - 8, 191 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.send_sdu(big, 192 * 48 - 8, 192 * 48 - 8, 0, 1, '0, 0);
    pwe_tb.send_sdu(big, 192 * 48 - 20, 192 * 48 - 20, 0, 0, '0, 0);
    pwe_tb.send_sdu(big, 194 * 48 - 8, 194 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.send_sdu(big, 100, 100, 0, 0, '0, 0);
    pwe_tb.wait_idle(100000);

    // A small limit, and broken SDUs: CRC, length field too long, too short and zero
    limited = vcs[5];
    pwe_tb.configure(limited, pwe_tb.make_cfg(limited, MODE_SDU, 1, 4, 0));
    pwe_tb.ahb_sync();
    pwe_tb.send_sdu(limited, 4 * 48 - 8, 4 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.send_sdu(limited, 6 * 48 - 8, 6 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.send_sdu(limited, 60, 60, 1, 0, '0, 0);
    pwe_tb.send_sdu(limited, 30, 130, 0, 0, '0, 0);
    pwe_tb.send_sdu(limited, 130, 30, 0, 0, '0, 0);
    pwe_tb.send_sdu(limited, 20, 0, 0, 0, '0, 0);
    pwe_tb.send_sdu(limited, 1, 1, 1, 0, '0, 0);
    pwe_tb.send_sdu(limited, 40, 40, 0, 1, '1, 0);
    pwe_tb.wait_idle(100000);

    // Timeout of an open SDU, then a whole one on the same VC
    timed = vcs[6];
    pwe_tb.set_tick(15);
    pwe_tb.configure(timed, pwe_tb.make_cfg(timed, MODE_SDU, 1, SDU_CELL_MAX, 3));
    pwe_tb.ahb_sync();
    begin
      cell_queue_t cells;
      cells = pwe_tb.make_sdu(timed, 200, 200, 0, 0, '0);
      pwe_tb.send(cells[0], 0);
      pwe_tb.send(cells[1], 0);
    end
    pwe_tb.fetch(REG_COUNTERS + 4 * EV_TIMEOUT, first_count);
    count = first_count;
    for (int tries = 0; tries < 400 && count == first_count; tries++) begin
      pwe_tb.cycles(100);
      pwe_tb.fetch(REG_COUNTERS + 4 * EV_TIMEOUT, count);
    end
    if (count != first_count + 1) begin
      pwe_tb.fail($sformatf("open SDU on VC %0d did not time out", timed));
    end
    pwe_tb.model.sdu_timeout(timed);
    pwe_tb.send_sdu(timed, 80, 80, 0, 0, '0, 0);
    pwe_tb.wait_idle(100000);

    pwe_tb.check_free("after SDU errors");
    wrap_up(vcs);
  endtask

  function automatic void every_length(input vc_list_t vcs);
    cell_queue_t backlog[4];
    int length_order[4][$];
    bit busy;
    for (int index = 0; index < 4; index++) begin
      for (int length = 1; length <= 96; length++) begin
        length_order[index].push_back(length);
      end
      length_order[index].shuffle();
    end
    do begin
      busy = 0;
      for (int index = 0; index < 4; index++) begin
        if (backlog[index].size() == 0 && length_order[index].size() > 0) begin
          int length;
          logic [255:0] clp_mask;
          length = length_order[index].pop_front();
          clp_mask = '0;
          clp_mask[0] = 1'($urandom_range(0, 3) == 0);
          backlog[index] = pwe_tb.make_sdu(vcs[index], length, length, 0, 1'($urandom), clp_mask);
        end
        if (backlog[index].size() > 0) begin
          pwe_tb.send(backlog[index].pop_front(), 0);
          busy = 1;
        end
      end
    end while (busy);
  endfunction

  // RESETS
  task automatic resets();
    vc_list_t vcs;
    int id;

    // Core reset alone in mid-traffic, at its minimum length; an access right after it
    vcs = pick_vcs(16);
    configure_mix(vcs, 3, 3, 8);
    traffic(vcs, 400, 1, 5);
    while (pwe_tb.cells_taken < 150) begin
      pwe_tb.cycles(1);
    end
    pwe_tb.set_tick(3000);
    pwe_tb.ahb_sync();
    pwe_tb.cycles(2900);
    pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
    void'(pwe_tb.post(0, REG_COUNTERS, 0, RESP_ERROR, 0, "access during the table clear"));
    pwe_tb.ahb_sync();
    pwe_tb.u_cells.flush();
    pwe_tb.wait_init();
    first_tick();
    check_cleared(vcs);
    pwe_tb.check_counters("after core reset");

    // Fabric reset alone in mid-traffic; an access in its first cycle after
    configure_mix(vcs, 3, 3, 8);
    traffic(vcs, 300, 1, 5);
    while (pwe_tb.u_cells.pending() > 800) begin
      pwe_tb.cycles(1);
    end
    pwe_tb.u_ahb.fabric_reset_start(pwe_tb.FABRIC_RESET_CYCLES);
    void'(pwe_tb.post_read(REG_ID, ID_VALUE, "first access after fabric reset"));
    void'(pwe_tb.post_write(REG_CLP1_LIMIT, 12'h3, 0, "CLP1_LIMIT"));
    void'(pwe_tb.post_read(REG_CLP1_LIMIT, 12'h3, "CLP1_LIMIT after fabric reset"));
    pwe_tb.set_clp1_limit(0);
    pwe_tb.ahb_sync();
    pwe_tb.wait_idle(100000);
    pwe_tb.check_counters("after fabric reset");

    // Both together in mid-traffic, at their minimum lengths
    traffic(vcs, 300, 1, 5);
    while (pwe_tb.u_cells.pending() > 800) begin
      pwe_tb.cycles(1);
    end
    pwe_tb.u_ahb.fabric_reset_start(pwe_tb.FABRIC_RESET_CYCLES);
    pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
    pwe_tb.u_ahb.fabric_reset_wait();
    pwe_tb.u_cells.flush();
    pwe_tb.wait_init();
    check_cleared(vcs);
    pwe_tb.check_counters("after both resets");

    // A reset in every cycle of an access's handshake
    fabric_reset_sweep(vcs[0]);
    core_reset_sweep(vcs[1]);

    // Traffic still runs
    configure_mix(vcs, 3, 3, 8);
    traffic(vcs, 300, 0, 5);
    pwe_tb.wait_idle(100000);
    wrap_up(vcs);
  endtask

  // The time base restarts with the core reset: TIME steps to 1 one tick of 1,475 cycles after
  // the release, give or take the synchronizer and a read
  task automatic first_tick();
    logic [31:0] now;
    longint start;
    start = pwe_tb.released_at;
    do begin
      pwe_tb.fetch(REG_TIME, now);
    end while (now == 0 && pwe_tb.core_cycle - start < 3000);
    if (pwe_tb.core_cycle - start < 1475 || pwe_tb.core_cycle - start > 1475 + 80 || now != 1) begin
      pwe_tb.fail($sformatf("TIME reads %0d %0d cycles after the core reset, first tick due at 1475",
                            now, pwe_tb.core_cycle - start));
    end
  endtask

  // After a core reset: static words zero, sequence 1, every slot free
  task automatic check_cleared(input vc_list_t vcs);
    for (int index = 0; index < 4; index++) begin
      for (int word = 0; word < 4; word++) begin
        void'(pwe_tb.post_read(TABLE_STATIC + 18'(16 * vcs[index] + 4 * word), 0,
                               "cleared static word"));
      end
      void'(pwe_tb.post_read(TABLE_STATE + 18'(16 * vcs[index] + 12), 32'h0001_0000,
                             "cleared state word 3"));
    end
    pwe_tb.post_free_check("after core reset");
    void'(pwe_tb.post_read(REG_TICK, 1474, "TICK after core reset"));
    void'(pwe_tb.post_read(REG_CLP1_LIMIT, 0, "CLP1_LIMIT after core reset"));
    pwe_tb.ahb_sync();
  endtask

  // Fabric reset started k cycles into an access, for every k of the access
  task automatic fabric_reset_sweep(input int vc);
    static_cfg_t cfg;
    cfg = pwe_tb.make_cfg(vc, MODE_N_TO_ONE, 4, 0, 0);
    pwe_tb.configure(vc, cfg);
    pwe_tb.ahb_sync();
    for (int k = 0; k <= pwe_tb.BOUND_HCLK; k++) begin
      logic [31:0] earlier;
      logic [31:0] limit;
      int id;
      limit = 32'(k + 1);
      pwe_tb.fetch(REG_CLP1_LIMIT, earlier);
      if (k % 2 == 0) begin
        id = pwe_tb.post(0, TABLE_STATIC + 18'(16 * vc + 12), cfg[31:0], ANY, 32'hFFFF_FFFF,
                         "static word read across a fabric reset");
      end else begin
        id = pwe_tb.post_write(REG_CLP1_LIMIT, limit, ANY, "CLP1_LIMIT across a fabric reset");
      end
      pwe_tb.hclk_cycles(k + 1);
      pwe_tb.u_ahb.fabric_reset_start(pwe_tb.FABRIC_RESET_CYCLES);
      pwe_tb.u_ahb.fabric_reset_wait();

      // The first access after the reset is served with its own answer
      void'(pwe_tb.post_write(REG_TICK, 16'(1000 + k), 0, "TICK after fabric reset"));
      void'(pwe_tb.post_read(REG_TICK, 16'(1000 + k), "TICK after fabric reset"));
      id = pwe_tb.post_fetch(REG_CLP1_LIMIT, "CLP1_LIMIT after fabric reset");
      pwe_tb.ahb_sync();
      if (control.value_of[id] != limit && control.value_of[id] != earlier) begin
        pwe_tb.fail($sformatf("CLP1_LIMIT %0d after a fabric reset, expected %0d or %0d",
                              control.value_of[id], earlier, limit));
      end
    end
    pwe_tb.set_tick(1474);
    pwe_tb.set_clp1_limit(0);
    pwe_tb.ahb_sync();
  endtask

  // Core reset started k cycles after an access's address phase; the answer is the value
  // from before the reset with OKAY, or ERROR
  task automatic core_reset_sweep(input int vc);
    int answers[3];
    for (int k = 0; k < 64; k++) begin
      bit table_read;
      static_cfg_t cfg;
      int id;
      table_read = k % 2 == 1;
      cfg = pwe_tb.make_cfg(vc, MODE_N_TO_ONE, 4, 0, 0);
      pwe_tb.configure(vc, cfg);
      pwe_tb.set_tick(16'h0ABC + k);
      pwe_tb.ahb_sync();
      pwe_tb.cycles($urandom_range(0, 3));
      if (table_read) begin
        id = pwe_tb.post(0, TABLE_STATIC + 18'(16 * vc + 12), cfg[31:0], ANY, 32'hFFFF_FFFF,
                         "static word read across a core reset");
      end else begin
        id = pwe_tb.post(0, REG_TICK, 16'h0ABC + k, ANY, 32'hFFFF_FFFF,
                         "TICK read across a core reset");
      end
      pwe_tb.hclk_cycles(1);
      pwe_tb.cycles(k);
      pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
      pwe_tb.ahb_sync();
      answers[control.resp_of[id]]++;
      pwe_tb.wait_init();
    end
    $display("core reset across an access: %0d OKAY, %0d ERROR", answers[0], answers[1]);
    if (answers[0] == 0 || answers[1] == 0) begin
      pwe_tb.fail("core resets did not meet accesses both before and after their answer");
    end
    void'(pwe_tb.post_read(REG_TICK, 1474, "TICK after core reset"));
    pwe_tb.ahb_sync();
  endtask

  // AHB ACCESS TIME WITH THE DESCRIPTOR QUEUE FULL
  // One-cell packets on every engine fill the queue while the packet bus is held, until the
  // cell bus stops. Every VC of engine 0 is read meanwhile.
  task automatic ahb_stall();
    vc_list_t engine_vcs[ENGINES];
    vc_list_t fill_vcs;
    vc_list_t held_vcs;
    vc_list_t idle_vcs;
    static_cfg_t held_cfg[2 * ENGINES];
    longint last_taken;
    int read_index;

    for (int vc = 0; vc < VCS; vc++) begin
      engine_vcs[engine_of(11'(vc), ENGINE_BITS)].push_back(vc);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int index = 0; index < 12; index++) begin
        fill_vcs.push_back(engine_vcs[engine][4 * index]);
      end
      held_vcs.push_back(engine_vcs[engine][1]);
      held_vcs.push_back(engine_vcs[engine][5]);
      idle_vcs.push_back(engine_vcs[engine][3]);
    end
    foreach (fill_vcs[index]) begin
      pwe_tb.configure(fill_vcs[index], pwe_tb.make_cfg(fill_vcs[index], MODE_N_TO_ONE, 1, 0, 0));
    end
    foreach (held_vcs[index]) begin
      held_cfg[index] = pwe_tb.make_cfg(held_vcs[index], MODE_N_TO_ONE, 28, 0, 0);
      pwe_tb.configure(held_vcs[index], held_cfg[index]);
    end
    foreach (idle_vcs[index]) begin
      pwe_tb.configure(idle_vcs[index], pwe_tb.make_cfg(idle_vcs[index], MODE_ONE_TO_ONE, 2, 0, 0));
    end
    pwe_tb.ahb_sync();
    foreach (held_vcs[index]) begin
      for (int count = 0; count < 3; count++) begin
        pwe_tb.send_cell(held_vcs[index], 3'b000, 0, 0);
      end
    end
    pwe_tb.wait_idle(10000);

    pwe_tb.u_sink.set_ready(2);
    traffic(fill_vcs, 360, 0, 0);
    last_taken = -1;
    read_index = 0;
    while (last_taken != pwe_tb.cells_taken || read_index < engine_vcs[0].size()) begin
      last_taken = pwe_tb.cells_taken;
      for (int count = 0; count < 16 && read_index < engine_vcs[0].size(); count++) begin
        void'(pwe_tb.post_fetch(TABLE_STATE + 18'(16 * engine_vcs[0][read_index] + 12),
                                "state read with the queue full"));
        read_index++;
      end
      pwe_tb.ahb_sync();
      pwe_tb.cycles(400);
    end
    if (pwe_tb.u_cells.pending() == 0) begin
      pwe_tb.fail("the cell bus never stopped with the packet bus held");
    end

    // A closing commit parks its descriptor on an engine that has not parked one yet, so the
    // second closing commit on each engine must be refused. One that needs no close is taken.
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int second = 0; second < 2; second++) begin
        int vc;
        vc = held_vcs[2 * engine + second];
        void'(pwe_tb.commit(vc, pwe_tb.make_cfg(vc, MODE_OFF, 28, 0, 0), second ? RESP_ERROR : ANY));
        pwe_tb.ahb_sync();
      end
      void'(pwe_tb.post_read(TABLE_STATIC + 18'(16 * held_vcs[2 * engine + 1] + 12),
                             held_cfg[2 * engine + 1][31:0], "static word 3 after a refused commit"));
      void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * held_vcs[2 * engine + 1] + 4), 32'h0300_0000,
                        RESP_OKAY, 32'hFF00_0000, "cells after a refused commit"));
      pwe_tb.configure(idle_vcs[engine], pwe_tb.make_cfg(idle_vcs[engine], MODE_ONE_TO_ONE, 3, 0, 0));
    end
    pwe_tb.ahb_sync();

    // Release the packet bus; the held VCs close by their commits
    pwe_tb.u_sink.set_ready(0);
    pwe_tb.wait_idle(100000);
    fill_vcs = {fill_vcs, held_vcs, idle_vcs};
    wrap_up(fill_vcs);
  endtask

  // RECONFIGURATION WITH PACKETS OPEN
  task automatic reconfig();
    vc_list_t vcs;
    vc_list_t cell_vcs;
    vc_list_t sdu_vcs;
    int one;
    int many;
    int count_change;
    int keep;
    int relabel;
    int wrap;
    static_cfg_t cfg;
    logic [31:0] word;

    vcs = pick_vcs(20);
    one = vcs[0];
    many = vcs[1];
    count_change = vcs[2];
    keep = vcs[3];
    relabel = vcs[4];
    wrap = vcs[5];
    for (int index = 0; index < 6; index++) begin
      cell_vcs.push_back(vcs[index]);
    end
    pwe_tb.configure(one, pwe_tb.make_cfg(one, MODE_N_TO_ONE, 28, 0, 0));
    pwe_tb.configure(many, pwe_tb.make_cfg(many, MODE_N_TO_ONE, 28, 0, 0));
    pwe_tb.configure(count_change, pwe_tb.make_cfg(count_change, MODE_ONE_TO_ONE, 28, 0, 0));
    pwe_tb.configure(keep, pwe_tb.make_cfg(keep, MODE_N_TO_ONE, 28, 0, 0));
    pwe_tb.configure(relabel, pwe_tb.make_cfg(relabel, MODE_ONE_TO_ONE, 5, 0, 0));
    pwe_tb.configure(wrap, pwe_tb.make_cfg(wrap, MODE_N_TO_ONE, 1, 0, 0));
    pwe_tb.ahb_sync();

    // Open packets of 1, 27, 27, 20 and 3 cells, after some whole ones
    open_some(one, many, count_change, keep, relabel);
    pwe_tb.wait_idle(20000);
    pwe_tb.check_free("with packets open");

    // Disable, change mode, change cell count, change labels, and change only the class
    pwe_tb.configure(one, '0);
    pwe_tb.configure(many, pwe_tb.make_cfg(many, MODE_ONE_TO_ONE, 28, 0, 0));
    cfg = pwe_tb.model.vcs[count_change].cfg;
    cfg.cell_count = 10;
    pwe_tb.configure(count_change, cfg);
    cfg = pwe_tb.model.vcs[keep].cfg;
    cfg.tc_clp0 = cfg.tc_clp0 + 1;
    cfg.tc_clp1 = cfg.tc_clp1 + 3;
    cfg.vpi_vci = 28'($urandom);
    pwe_tb.configure(keep, cfg);
    pwe_tb.configure(relabel, pwe_tb.make_cfg(relabel, MODE_ONE_TO_ONE, 5, 0, 0));
    pwe_tb.ahb_sync();
    pwe_tb.wait_idle(20000);

    // Sequence numbers go on under the new settings
    for (int index = 0; index < 10; index++) begin
      pwe_tb.send_cell(count_change, 3'b000, 0, 0);
      pwe_tb.send_cell(many, 3'b001, 0, 0);
    end
    for (int index = 0; index < 8; index++) begin
      pwe_tb.send_cell(keep, 3'b000, 0, 0);
      pwe_tb.send_cell(relabel, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(20000);

    // Sequence written near the wrap
    pwe_tb.set_seq(wrap, 16'hFFFE);
    pwe_tb.ahb_sync();
    for (int index = 0; index < 4; index++) begin
      pwe_tb.send_cell(wrap, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(20000);
    void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * wrap + 12), 32'h0003_0000, 0, 32'hFFFF_0000,
                      "sequence after the wrap"));
    void'(pwe_tb.post_write(TABLE_STATE + 18'(16 * wrap), 32'h1234_5678, 1, "state word 0 write"));
    void'(pwe_tb.post_write(TABLE_STATE + 18'(16 * wrap + 8), 32'h1234_5678, 1, "state word 2 write"));
    pwe_tb.ahb_sync();
    pwe_tb.close_all(cell_vcs);

    // Eleven SDUs of 184 to 186 cells hold 2,026 slots; disabling them frees every one. The
    // last 22 slots stay free because an engine without a prefetched slot refuses a cell
    // while other engines hold the remaining free slots.
    for (int index = 6; index < 17; index++) begin
      sdu_vcs.push_back(vcs[index]);
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_SDU, 1, SDU_CELL_MAX, 0));
    end
    pwe_tb.ahb_sync();
    interleave_sdus(sdu_vcs, 187 * 48 - 8, 184);
    begin
      cell_queue_t cells;
      cells = pwe_tb.make_sdu(sdu_vcs[0], 187 * 48 - 8, 187 * 48 - 8, 0, 0, '0);
      pwe_tb.send(cells[0], 0);
      pwe_tb.send(cells[1], 0);
    end
    pwe_tb.wait_idle(40000);
    pwe_tb.check_free("with eleven SDUs of 184 to 186 cells open");
    pwe_tb.close_all(sdu_vcs);
    pwe_tb.check_free("after the SDU VCs were disabled");

    // An SDU VC: a limit change discards the open SDU, a timer change keeps it
    begin
      int vc;
      cell_queue_t cells;
      vc = vcs[17];
      pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_SDU, 1, 100, 0));
      pwe_tb.ahb_sync();
      cells = pwe_tb.make_sdu(vc, 300, 300, 0, 0, '0);
      for (int index = 0; index < 3; index++) begin
        pwe_tb.send(cells[index], 0);
      end
      pwe_tb.wait_idle(20000);
      cfg = pwe_tb.model.vcs[vc].cfg;
      cfg.sdu_max = 50;
      pwe_tb.configure(vc, cfg);
      pwe_tb.ahb_sync();
      cells = pwe_tb.make_sdu(vc, 300, 300, 0, 1, '0);
      for (int index = 0; index < 3; index++) begin
        pwe_tb.send(cells[index], 0);
      end
      pwe_tb.wait_idle(20000);
      cfg.timer = 100;
      cfg.tc_clp0 = cfg.tc_clp0 + 1;
      pwe_tb.configure(vc, cfg);
      pwe_tb.ahb_sync();
      for (int index = 3; index < cells.size(); index++) begin
        pwe_tb.send(cells[index], 0);
      end
      pwe_tb.wait_idle(20000);
    end
    sdu_vcs.delete();
    for (int index = 17; index < 20; index++) begin
      sdu_vcs.push_back(vcs[index]);
    end
    wrap_up(sdu_vcs);
  endtask

  function automatic void open_some(input int one, input int many, input int count_change,
                                    input int keep, input int relabel);
    for (int index = 0; index < 28 + 27; index++) begin
      pwe_tb.send_cell(many, 3'b000, index == 30, 0);
      pwe_tb.send_cell(count_change, 3'(index % 2), 0, 0);
      if (index < 1) pwe_tb.send_cell(one, 3'b000, 0, 0);
      if (index < 20) pwe_tb.send_cell(keep, 3'b000, index == 5, 0);
      if (index < 13) pwe_tb.send_cell(relabel, 3'b010, 0, 0);
    end
  endfunction

  // The first cells of one SDU on each VC, interleaved by cell
  function automatic void interleave_sdus(input vc_list_t vcs, input int length, input int cells);
    cell_queue_t backlog[$];
    foreach (vcs[index]) begin
      backlog.push_back(pwe_tb.make_sdu(vcs[index], length, length, 0, 0, '0));
    end
    for (int cell_number = 0; cell_number < cells; cell_number++) begin
      foreach (vcs[index]) begin
        pwe_tb.send(backlog[index][cell_number], 0);
      end
    end
  endfunction

  // FIRST PACKETS AFTER RESET AT FULL RATE
  // Fresh slots in a 64-VC rotation, 28-cell packets, twice: after power-on and a core reset
  task automatic first_packets();
    vc_list_t vcs;
    vcs = vc_block(64);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        pwe_tb.core_reset(pwe_tb.CORE_RESET_CYCLES);
        pwe_tb.wait_init();
      end
      foreach (vcs[index]) begin
        pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_N_TO_ONE, 28, 0, 0));
      end
      pwe_tb.ahb_sync();
      pwe_tb.mark_phase();
      traffic(vcs, 64 * 28 * 2, 0, 0);
      pwe_tb.wait_idle(100000);
      check_rate(round == 0 ? "first packets after power-on" : "first packets after core reset",
                 pwe_tb.phase_rate(), RATE_GOAL);
    end
    wrap_up(vcs);
  endtask

  // THRESHOLDS, REFUSALS AND TIMERS
  task automatic thresholds_timers();
    vc_list_t vcs;
    vc_list_t edge_vcs;
    vc_list_t timer_vcs;
    vc_list_t fill_vcs;
    vc_list_t sdu_vcs;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] free;
    int delivered;

    for (int engine = 0; engine < ENGINES; engine++) begin
      edge_vcs.push_back(vc_at(engine, 0));
      edge_vcs.push_back(vc_at(engine, VCS / ENGINES - 1));
    end
    vcs = pick_other_vcs(96, edge_vcs);

    // Time base
    pwe_tb.set_tick(15);
    pwe_tb.ahb_sync();
    pwe_tb.fetch(REG_TIME, time_before);
    pwe_tb.cycles(1600);
    pwe_tb.fetch(REG_TIME, time_after);
    if (12'(time_after - time_before) < 95 || 12'(time_after - time_before) > 110) begin
      pwe_tb.fail($sformatf("TIME went from %0d to %0d in 1600 cycles at 16 a tick",
                            time_before, time_after));
    end

    // Concatenation timers close short packets, also at the first and last local index of
    // every engine, where its sweep wraps
    for (int index = 0; index < 8; index++) begin
      timer_vcs.push_back(vcs[index]);
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], index < 6 ? MODE_N_TO_ONE : MODE_ONE_TO_ONE,
                                                   $urandom_range(6, 28), 0, $urandom_range(2, 20)));
    end
    foreach (edge_vcs[index]) begin
      timer_vcs.push_back(edge_vcs[index]);
      pwe_tb.configure(edge_vcs[index], pwe_tb.make_cfg(edge_vcs[index], MODE_N_TO_ONE,
                                                        $urandom_range(6, 28), 0, $urandom_range(2, 20)));
    end
    pwe_tb.ahb_sync();
    short_packets(timer_vcs, 1, 5, 0);
    wait_streams(timer_vcs, 60000);
    short_packets(timer_vcs, 10, 40, 40);
    wait_streams(timer_vcs, 60000);
    if (pwe_tb.model.timer_closes == 0) begin
      pwe_tb.fail("no packet closed by its timer");
    end
    pwe_tb.check_counters("after timer closes");

    // CLP1 threshold above every free count: each CLP1 cell refused, SDUs with one discarded
    for (int index = 8; index < 16; index++) begin
      fill_vcs.push_back(vcs[index]);
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], index < 14 ? MODE_N_TO_ONE : MODE_SDU,
                                                   $urandom_range(1, 4), SDU_CELL_MAX, 0));
    end
    pwe_tb.set_clp1_limit(4095);
    pwe_tb.ahb_sync();
    clp1_cells(vcs, 1);
    pwe_tb.wait_idle(20000);
    pwe_tb.set_clp1_limit(0);
    pwe_tb.ahb_sync();
    clp1_cells(vcs, 0);
    pwe_tb.wait_idle(20000);
    pwe_tb.close_all(fill_vcs);
    pwe_tb.check_counters("after CLP1 threshold");
    fill_vcs.delete();

    // No buffer: the packet bus held while 28-cell packets fill every slot
    for (int index = 16; index < 32; index++) begin
      fill_vcs.push_back(vcs[index]);
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_N_TO_ONE, 28, 0, 0));
      pwe_tb.model.allow_refusals(vcs[index], 1);
    end
    pwe_tb.ahb_sync();
    pwe_tb.u_sink.set_ready(2);
    traffic(fill_vcs, 2300, 0, 0);
    while (pwe_tb.u_cells.pending() > 0) begin
      pwe_tb.cycles(100);
    end
    pwe_tb.cycles(200);
    pwe_tb.fetch(REG_FREE_SLOTS, free);
    if (free > 2 * 4) begin
      pwe_tb.fail($sformatf("FREE_SLOTS %0d with every slot taken", free));
    end
    pwe_tb.u_sink.set_ready(0);
    pwe_tb.idle_quiet = 3000;
    pwe_tb.wait_idle(100000);
    fill_open(fill_vcs);
    pwe_tb.model.settle_refusals();
    if (pwe_tb.model.refused_cells == 0) begin
      pwe_tb.fail("no cell refused with every slot taken");
    end
    pwe_tb.check_counters("after no-buffer refusals");
    pwe_tb.check_free("after no-buffer refusals");

    // 64 VCs of interleaved 40-cell SDUs need more than the buffer; SDUs still get through
    for (int index = 32; index < 96; index++) begin
      sdu_vcs.push_back(vcs[index]);
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_SDU, 1, SDU_CELL_MAX, 0));
      pwe_tb.model.allow_refusals(vcs[index], 1);
    end
    pwe_tb.ahb_sync();
    delivered = pwe_tb.model.packets_matched;
    interleave_sdus(sdu_vcs, 40 * 48 - 8, 40);
    pwe_tb.wait_idle(100000);
    pwe_tb.model.settle_refusals();
    delivered = pwe_tb.model.packets_matched - delivered;
    $display("interleaved SDUs: %0d of 64 delivered", delivered);
    if (delivered == 0) begin
      pwe_tb.fail("no SDU delivered with 64 interleaved SDUs over the buffer");
    end
    pwe_tb.check_counters("after interleaved SDUs");
    pwe_tb.check_free("after interleaved SDUs");
    pwe_tb.idle_quiet = 200;

    // Counters clear on a write, every one after the refusals above have counted. The model
    // keeps the settled refusals apart from its counts, so they are cleared with them.
    pwe_tb.check_counters("before the clears");
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      pwe_tb.clear_counter(event_index);
      void'(pwe_tb.post_read(REG_COUNTERS + 18'(4 * event_index), 0,
                             $sformatf("counter %0d after its clear", event_index)));
    end
    pwe_tb.ahb_sync();
    pwe_tb.model.refused_cells = 0;
    pwe_tb.model.refused_clp1_cells = 0;
    pwe_tb.model.refused_sdus = 0;

    fill_vcs = {fill_vcs, sdu_vcs};
    wrap_up(fill_vcs);
  endtask

  function automatic void short_packets(input vc_list_t vcs, input int fewest, input int most,
                                        input int gap);
    foreach (vcs[index]) begin
      repeat ($urandom_range(fewest, most)) begin
        pwe_tb.send_cell(vcs[index], 3'b000, 0, $urandom_range(0, gap));
      end
    end
  endfunction

  function automatic void clp1_cells(input vc_list_t vcs, input bit with_sdus);
    for (int index = 8; index < 16; index++) begin
      if (index < 14) begin
        repeat (10) pwe_tb.send_cell(vcs[index], 3'b000, 1'($urandom_range(0, 2) == 0), 0);
      end else if (with_sdus) begin
        pwe_tb.send_sdu(vcs[index], 100, 100, 0, 0, 256'b010, 0);
        pwe_tb.send_sdu(vcs[index], 130, 130, 0, 0, 256'b0, 0);
      end
    end
  endfunction

  // Waits until the VCs have sent everything they were given, by count or by timer
  task automatic wait_streams(input vc_list_t vcs, input int limit);
    longint start;
    while (pwe_tb.u_cells.pending() > 0) begin
      pwe_tb.cycles(16);
    end
    pwe_tb.cycles(100);
    start = pwe_tb.core_cycle;
    while (!streams_empty(vcs) && pwe_tb.core_cycle - start < limit) begin
      pwe_tb.cycles(100);
    end
    if (!streams_empty(vcs)) begin
      pwe_tb.fail($sformatf("timers did not close every packet:%s", pwe_tb.model.missing()));
    end
  endtask

  function automatic bit streams_empty(input vc_list_t vcs);
    foreach (vcs[index]) begin
      if (pwe_tb.model.vcs[vcs[index]].stream.size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Completes each open packet with fresh cells, so that every refused cell is accounted for
  task automatic fill_open(input vc_list_t vcs);
    int ids[$];
    foreach (vcs[index]) begin
      ids.push_back(pwe_tb.post_fetch(TABLE_STATE + 18'(16 * vcs[index] + 4), "open cells"));
    end
    pwe_tb.ahb_sync();
    foreach (vcs[index]) begin
      int cells;
      cells = control.value_of[ids[index]][31:24];
      if (cells > 0) begin
        repeat (pwe_tb.model.vcs[vcs[index]].cfg.cell_count - cells) begin
          pwe_tb.send_cell(vcs[index], 3'b000, 0, 0);
        end
      end
    end
    pwe_tb.wait_idle(100000);
    foreach (vcs[index]) begin
      pwe_tb.model.vcs[vcs[index]].open_cells = 0;
      if (pwe_tb.model.vcs[vcs[index]].stream.size() > 0) begin
        pwe_tb.fail($sformatf("VC %0d has %0d cells unaccounted for", vcs[index],
                              pwe_tb.model.vcs[vcs[index]].stream.size()));
      end
    end
  endtask

  // FRAMING, TAGS, OAM CELLS AND THE REGISTER MAP
  task automatic misframe();
    vc_list_t vcs;
    vc_list_t off_vcs;
    vc_list_t turn_vcs;
    int sdu_vc;
    int ids[$];

    vcs = pick_vcs(9);
    for (int index = 0; index < 8; index++) begin
      pwe_tb.configure(vcs[index], pwe_tb.make_cfg(vcs[index], MODE_ONE_TO_ONE, $urandom_range(1, 4), 0, 0));
    end
    sdu_vc = vcs[8];
    off_vcs = engine_vcs(vcs);
    pwe_tb.configure(sdu_vc, pwe_tb.make_cfg(sdu_vc, MODE_SDU, 1, SDU_CELL_MAX, 0));
    pwe_tb.ahb_sync();
    broken_cells(vcs, sdu_vc, off_vcs);
    pwe_tb.wait_idle(40000);

    // Register map
    void'(pwe_tb.post_read(REG_ID, ID_VALUE, "ID"));
    void'(pwe_tb.post_read(REG_STATUS, 1, "STATUS"));
    void'(pwe_tb.post_read(18'h00018, 0, "unmapped register"));
    void'(pwe_tb.post_read(18'h0003C, 0, "unmapped register"));
    void'(pwe_tb.post_read(REG_COUNTERS + 4 * EVENTS, 0, "unmapped register"));
    void'(pwe_tb.post_read(18'h0FFFC, 0, "unmapped register"));
    void'(pwe_tb.post_write(18'h00020, 32'hFFFF_FFFF, 0, "unmapped register write"));
    void'(pwe_tb.post_read(18'h00020, 0, "unmapped register after a write"));
    void'(pwe_tb.post_write(REG_ID, 32'h0, 0, "ID write"));
    void'(pwe_tb.post_read(REG_ID, ID_VALUE, "ID after a write"));
    void'(pwe_tb.post_write(REG_TIME, 32'h0, 0, "TIME write"));
    void'(pwe_tb.post_write(REG_CLP1_LIMIT, 32'hFFFF_FABC, 0, "CLP1_LIMIT write"));
    void'(pwe_tb.post_read(REG_CLP1_LIMIT, 32'h0000_0ABC, "CLP1_LIMIT"));
    void'(pwe_tb.post_write(REG_TICK, 32'hFFFF_1234, 0, "TICK write"));
    void'(pwe_tb.post_read(REG_TICK, 32'h0000_1234, "TICK"));
    pwe_tb.set_clp1_limit(0);
    pwe_tb.set_tick(1474);

    // Sizes other than a word and unaligned addresses get ERROR
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        ids.push_back(control.post(0, REG_ID, 0, RESP_ERROR, 0, "read of a bad size", 3'(size)));
        ids.push_back(control.post(1, REG_TICK, 5, RESP_ERROR, 0, "write of a bad size", 3'(size)));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ids.push_back(control.post(0, REG_ID + 18'(offset), 0, RESP_ERROR, 0, "unaligned read"));
      ids.push_back(control.post(1, REG_CLP1_LIMIT + 18'(offset), 7, RESP_ERROR, 0,
                                 "unaligned write", 3'b010, 2'b11));
    end
    void'(pwe_tb.post_read(REG_TICK, 1474, "TICK after refused writes"));
    void'(pwe_tb.post_read(REG_CLP1_LIMIT, 0, "CLP1_LIMIT after refused writes"));
    pwe_tb.ahb_sync();

    // Back-to-back accesses, with idle cycles and transfers to another slave between them
    pwe_tb.u_ahb.gap_percent = 20;
    pwe_tb.u_ahb.other_percent = 20;
    for (int index = 0; index < 24; index++) begin
      case (index % 3)
        0: void'(pwe_tb.post_read(REG_ID, ID_VALUE, "pipelined ID read"));
        1: void'(pwe_tb.post_write(REG_CLP1_LIMIT, index, 0, "pipelined write"));
        default: void'(pwe_tb.post_read(REG_CLP1_LIMIT, index - 1, "pipelined read"));
      endcase
    end
    pwe_tb.ahb_sync();
    pwe_tb.u_ahb.gap_percent = 0;
    pwe_tb.u_ahb.other_percent = 0;
    pwe_tb.set_clp1_limit(0);
    pwe_tb.ahb_sync();

    static_patterns({vcs, off_vcs});
    dispatch_turns({vcs, off_vcs}, turn_vcs);
    wrap_up({vcs, off_vcs, turn_vcs});
  endtask

  // STATIC RECORD READ-BACK
  // Two VCs of each engine take a random record and its complement, with the mode off and the
  // reserved bits zero, so that every other stored bit reads back once as 0 and once as 1.
  task automatic static_patterns(input vc_list_t taken);
    vc_list_t first;
    vc_list_t second;
    static_cfg_t usable;
    static_cfg_t pattern[ENGINES];
    first = engine_vcs(taken);
    second = engine_vcs({taken, first});
    usable = '1;
    usable.reserved0 = '0;
    usable.reserved1 = '0;
    usable.reserved2 = '0;
    usable.mode = MODE_OFF;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pattern[engine] = {$urandom, $urandom, $urandom, $urandom};
      pwe_tb.configure(first[engine], pattern[engine] & usable);
      pwe_tb.configure(second[engine], ~pattern[engine] & usable);
    end
    pwe_tb.ahb_sync();

    for (int engine = 0; engine < ENGINES; engine++) begin
      read_static(first[engine], pattern[engine] & usable);
      read_static(second[engine], ~pattern[engine] & usable);
    end
    pwe_tb.ahb_sync();

    // A write of state words 0 to 2 is refused and leaves the staging register alone
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [127:0] record;
      record = ~pattern[engine] & usable;
      for (int word = 0; word < 3; word++) begin
        void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * first[engine] + 4 * word),
                                record[127 - 32 * word -: 32], RESP_OKAY, "staging write"));
        void'(pwe_tb.post_write(TABLE_STATE + 18'(16 * first[engine] + 4 * word),
                                ~record[127 - 32 * word -: 32], RESP_ERROR,
                                "state word write between staging writes"));
      end
      control.set_action(pwe_tb.post_write(TABLE_STATIC + 18'(16 * first[engine] + 12), record[31:0],
                                           RESP_OKAY, "commit after refused state writes"),
                         ACTION_COMMIT, first[engine], record);
      pwe_tb.ahb_sync();
      read_static(first[engine], record);
    end
    pwe_tb.ahb_sync();

    for (int engine = 0; engine < ENGINES; engine++) begin
      pwe_tb.configure(first[engine], '0);
      pwe_tb.configure(second[engine], '0);
    end
    pwe_tb.ahb_sync();
  endtask

  function automatic void read_static(input int vc, input logic [127:0] record);
    for (int word = 0; word < 4; word++) begin
      void'(pwe_tb.post_read(TABLE_STATIC + 18'(16 * vc + 4 * word), record[127 - 32 * word -: 32],
                             $sformatf("static word %0d of VC %0d", word, vc)));
    end
  endfunction

  // DISPATCH TURNS
  // Each engine in turn gets five cells at once, more than it has room for, and then the
  // other engines take cells back to back. Round robin dispatches the waiting cells within a
  // turn of the engines each, so the last one-cell packet must come out while the stream
  // still runs.
  localparam int TURN_CELLS = 150;
  localparam int TURN_LIMIT = 60;      // cells taken after the last late cell, until its packet

  task automatic dispatch_turns(input vc_list_t taken, output vc_list_t used);
    vc_list_t late;
    vc_list_t busy;
    late = engine_vcs(taken);
    busy = engine_vcs({taken, late});
    for (int engine = 0; engine < ENGINES; engine++) begin
      pwe_tb.configure(late[engine], pwe_tb.make_cfg(late[engine], MODE_N_TO_ONE, 1, 0, 0));
      pwe_tb.configure(busy[engine], pwe_tb.make_cfg(busy[engine], MODE_N_TO_ONE, 4, 0, 0));
    end
    pwe_tb.ahb_sync();

    for (int engine = 0; engine < ENGINES; engine++) begin
      longint taken_at;
      longint start;
      int vc;
      vc = late[engine];
      repeat (5) begin
        pwe_tb.send_cell(vc, 3'b000, 0, 0);
      end
      for (int index = 0; index < TURN_CELLS; index++) begin
        pwe_tb.send_cell(busy[(engine + 1 + index % (ENGINES - 1)) % ENGINES], 3'b000, 0, 0);
      end

      start = pwe_tb.core_cycle;
      while (pwe_tb.u_cells.pending() > 4 * TURN_CELLS && pwe_tb.core_cycle - start < 4000) begin
        pwe_tb.cycles(1);
      end
      taken_at = pwe_tb.cells_taken;
      while (pwe_tb.model.vcs[vc].stream.size() > 0 && pwe_tb.core_cycle - start < 8000) begin
        pwe_tb.cycles(1);
      end
      $display("engine %0d: last late packet out %0d cells after its cell", engine,
               pwe_tb.cells_taken - taken_at);
      if (pwe_tb.model.vcs[vc].stream.size() > 0 || pwe_tb.cells_taken - taken_at > TURN_LIMIT) begin
        pwe_tb.fail($sformatf("last late packet of engine %0d out %0d cells after its cell, at most %0d",
                              engine, pwe_tb.cells_taken - taken_at, TURN_LIMIT));
      end
      pwe_tb.wait_idle(40000);
    end
    used = {late, busy};
  endtask

  // One VC of each engine, none of those given
  function automatic vc_list_t engine_vcs(input vc_list_t taken);
    vc_list_t picked;
    for (int engine = 0; engine < ENGINES; engine++) begin
      int vc;
      bit clash;
      do begin
        vc = $urandom_range(0, VCS - 1);
        clash = 0;
        foreach (taken[index]) begin
          clash |= taken[index] == vc;
        end
      end while (clash || engine_of(11'(vc), ENGINE_BITS) != 3'(engine));
      picked.push_back(vc);
    end
    return picked;
  endfunction

  function automatic void broken_cells(input vc_list_t vcs, input int sdu_vc, input vc_list_t off_vcs);
    for (int round = 0; round < 120; round++) begin
      int vc;
      cell_bits_t cell_beats;
      vc = vcs[$urandom_range(0, 7)];
      cell_beats = pwe_tb.make_cell(vc, 3'($urandom), 1'($urandom_range(0, 3) == 0));
      case ($urandom_range(0, 9))
        0: begin
          // Partial cell cut by a new start
          int beats;
          beats = $urandom_range(1, 3);
          for (int beat = 0; beat < beats; beat++) begin
            pwe_tb.u_cells.push(beat == 0, cell_beats[511 - 128 * beat -: 128], 0);
          end
        end
        1: begin
          // Stray beats without a start
          repeat ($urandom_range(1, 5)) begin
            pwe_tb.u_cells.push(1'b0, {$urandom, $urandom, $urandom, $urandom}, 0);
          end
        end
        2: begin
          // A reserved tag bit set
          int bit_index;
          bit_index = $urandom_range(0, 3) == 0 ? $urandom_range(123, 127) :
                      $urandom_range(0, 1) == 0 ? $urandom_range(110, 111) : $urandom_range(32, 103);
          cell_beats[384 + bit_index] = 1'b1;
          pwe_tb.send(cell_beats, 0);
        end
        3: begin
          pwe_tb.send(pwe_tb.make_cell(off_vcs[$urandom_range(0, ENGINES - 1)], 3'b000, 0), 0);
        end
        4: begin
          // OAM and RM cells on the SDU VC are dropped; user SDUs go on around them
          cell_queue_t cells;
          int length;
          length = $urandom_range(1, 140);
          cells = pwe_tb.make_sdu(sdu_vc, length, length, 0, 0, '0);
          for (int index = 0; index < cells.size(); index++) begin
            if (index == cells.size() - 1) begin
              pwe_tb.send(pwe_tb.make_cell(sdu_vc, 3'($urandom_range(4, 7)), 0), 0);
            end
            pwe_tb.send(cells[index], 0);
          end
        end
        default: begin
          pwe_tb.send(cell_beats, $urandom_range(0, 3));
        end
      endcase
    end
    // Cells after the last partial one complete the framing
    for (int index = 0; index < 8; index++) begin
      pwe_tb.send_cell(vcs[index], 3'b100, 0, 0);
    end

    // A disabled VC on every engine takes no cell
    foreach (off_vcs[index]) begin
      pwe_tb.send_cell(off_vcs[index], 3'(index % 4), 1'(index / 4), 0);
    end
  endfunction

  // COMMIT RANGE CHECKS
  typedef struct {
    logic [1:0] old_mode;
    logic [1:0] mode;
    int         cells;
    int         sdu_max;
    bit         refused;
  } range_case_t;

  task automatic commit_ranges();
    vc_list_t vcs;
    vc_list_t more;

    void'(pwe_tb.post_read(REG_ID, ID_REVISION, "ID"));
    pwe_tb.ahb_sync();
    if (ID_VALUE != ID_REVISION) begin
      pwe_tb.fail($sformatf("ID_VALUE of the design package is %08x, revision %08x", ID_VALUE,
                            ID_REVISION));
    end

    range_boundaries(vcs);
    refused_around_traffic(vcs, more);
    vcs = {vcs, more};
    staging_retry(vcs, more);
    vcs = {vcs, more};
    parked_and_range(vcs, more);
    vcs = {vcs, more};
    seq_writes(vcs, more);
    vcs = {vcs, more};
    wrap_up(vcs);
  endtask

  // Each case has its own VC, which holds an open packet or SDU of two cells under an old
  // configuration in range when the new word 3 is written
  task automatic range_boundaries(output vc_list_t vcs);
    range_case_t cases[$];
    cell_queue_t rest[$];
    logic [255:0] kept[$];
    static_cfg_t written[$];

    // cell_count in modes 1 and 2, with sdu_max unchecked
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 0, 0, 1});
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 1, 255, 0});
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 28, 193, 0});
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 29, 1, 1});
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_N_TO_ONE, 31, 192, 1});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 0, 1, 1});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 1, 0, 0});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 28, 255, 0});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 29, 0, 1});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_ONE_TO_ONE, 31, 193, 1});

    // sdu_max in mode 3, with cell_count unchecked
    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 1, 0, 1});
    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 0, 1, 0});
    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 31, 192, 0});
    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 29, 193, 1});
    cases.push_back(range_case_t'{MODE_SDU, MODE_SDU, 28, 255, 1});

    // Mode changes, and mode 0
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_SDU, 1, 0, 1});
    cases.push_back(range_case_t'{MODE_ONE_TO_ONE, MODE_SDU, 5, 193, 1});
    cases.push_back(range_case_t'{MODE_SDU, MODE_ONE_TO_ONE, 0, 192, 1});
    cases.push_back(range_case_t'{MODE_OFF, MODE_N_TO_ONE, 29, 0, 1});
    cases.push_back(range_case_t'{MODE_OFF, MODE_SDU, 0, 255, 1});
    cases.push_back(range_case_t'{MODE_N_TO_ONE, MODE_OFF, 0, 0, 0});
    cases.push_back(range_case_t'{MODE_SDU, MODE_OFF, 31, 255, 0});

    vcs = pick_vcs(cases.size());
    foreach (cases[index]) begin
      int vc;
      vc = vcs[index];
      case (cases[index].old_mode)
        MODE_OFF: pwe_tb.configure(vc, '0);
        MODE_SDU: pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_SDU, 1, 4, 0));
        default: pwe_tb.configure(vc, pwe_tb.make_cfg(vc, cases[index].old_mode, 3, 0, 0));
      endcase
    end
    pwe_tb.ahb_sync();

    // Open packets and SDUs
    foreach (cases[index]) begin
      cell_queue_t cells;
      int vc;
      vc = vcs[index];
      if (mode_of(vc) == MODE_SDU) begin
        cells = pwe_tb.make_sdu(vc, 4 * 48 - 8, 4 * 48 - 8, 0, 0, '0);
        pwe_tb.send(cells.pop_front(), 0);
        pwe_tb.send(cells.pop_front(), 0);
      end else if (mode_of(vc) != MODE_OFF) begin
        pwe_tb.send_cell(vc, 3'b000, 0, 0);
        pwe_tb.send_cell(vc, 3'b010, 1'(index % 2), 0);
      end
      rest.push_back(cells);
    end
    pwe_tb.wait_idle(20000);
    foreach (cases[index]) begin
      logic [255:0] record;
      read_records(vcs[index], record);
      kept.push_back(record);
    end

    // Word 3 at each limit. Mode 0 with every field zero disables the VC.
    foreach (cases[index]) begin
      static_cfg_t cfg;
      int vc;
      vc = vcs[index];
      if (cases[index].mode == MODE_OFF && cases[index].cells == 0) begin
        cfg = '0;
      end else begin
        cfg = pwe_tb.make_cfg(vc, cases[index].mode, cases[index].cells, cases[index].sdu_max, 0);
      end
      if (pwe_tb.model.commit_refused(cfg) != cases[index].refused) begin
        pwe_tb.fail($sformatf("model refusal %0d for mode %0d, cell_count %0d, sdu_max %0d",
                              pwe_tb.model.commit_refused(cfg), cfg.mode, cfg.cell_count,
                              cfg.sdu_max));
      end
      void'(pwe_tb.commit(vc, cfg, cases[index].refused ? RESP_ERROR : RESP_OKAY));
      written.push_back(cfg);
    end
    pwe_tb.ahb_sync();
    pwe_tb.wait_idle(20000);

    // A refused commit leaves both records as they were, and an accepted one has closed the
    // open packet
    foreach (cases[index]) begin
      int vc;
      vc = vcs[index];
      if (cases[index].refused) begin
        post_records(vc, {pwe_tb.model.vcs[vc].cfg, kept[index][127:0]},
                     "after a refused commit");
      end else begin
        read_static(vc, written[index]);
        void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vc + 4), 0, RESP_OKAY, 32'hFF00_0000,
                          $sformatf("cells of VC %0d after an accepted commit", vc)));
        void'(pwe_tb.post(0, TABLE_STATE + 18'(16 * vc + 12),
                          {16'(pwe_tb.model.vcs[vc].seq), 16'h0}, RESP_OKAY, 32'hFFFF_0003,
                          $sformatf("sequence and flags of VC %0d after an accepted commit", vc)));
      end
    end
    pwe_tb.ahb_sync();

    // Traffic under the configuration that holds: refused cases finish their open packet or
    // SDU under the old one
    foreach (cases[index]) begin
      static_cfg_t cfg;
      int vc;
      vc = vcs[index];
      cfg = pwe_tb.model.vcs[vc].cfg;
      case (cfg.mode)
        MODE_OFF: begin
          pwe_tb.send_cell(vc, 3'b000, 0, 0);
        end
        MODE_SDU: begin
          int whole;
          if (pwe_tb.model.vcs[vc].sdu_cells > 0) begin
            for (int cell_number = 0; cell_number < rest[index].size(); cell_number++) begin
              pwe_tb.send(rest[index][cell_number], 0);
            end
          end
          whole = cfg.sdu_max < 6 ? int'(cfg.sdu_max) : 6;
          pwe_tb.send_sdu(vc, whole * 48 - 8, whole * 48 - 8, 0, 0, '0, 0);
          if (cfg.sdu_max < 6) begin
            pwe_tb.send_sdu(vc, (whole + 1) * 48 - 8, (whole + 1) * 48 - 8, 0, 1, '0, 0);
          end
        end
        default: begin
          repeat (int'(cfg.cell_count) - pwe_tb.model.open_cells(vc)) begin
            pwe_tb.send_cell(vc, 3'b000, 0, 0);
          end
        end
      endcase
    end
    pwe_tb.wait_idle(40000);

    // Packets of each refused case since its records were read
    foreach (cases[index]) begin
      int vc;
      int want;
      int sent;
      vc = vcs[index];
      want = cases[index].old_mode == MODE_OFF ? 0 : cases[index].old_mode == MODE_SDU ? 2 : 1;
      sent = pwe_tb.model.vcs[vc].seq - int'(kept[index][31:16]);
      if (cases[index].refused && sent != want) begin
        pwe_tb.fail($sformatf("VC %0d sent %0d packets after a refused commit, expected %0d", vc,
                              sent, want));
      end
    end
  endtask

  // Refused commits between the cells of a VC and while its timer runs, and while an open
  // SDU waits for its reassembly timer. Both must close by their old timers.
  task automatic refused_around_traffic(input vc_list_t taken, output vc_list_t used);
    int timed;
    int sdu_timed;
    int seq_before;
    int closes_before;
    int round;
    longint start;
    cell_queue_t cells;
    logic [31:0] first_count;
    logic [31:0] count;

    used = pick_other_vcs(2, taken);
    timed = used[0];
    sdu_timed = used[1];
    pwe_tb.set_tick(15);
    pwe_tb.configure(timed, pwe_tb.make_cfg(timed, MODE_N_TO_ONE, 8, 0, 20));
    pwe_tb.configure(sdu_timed, pwe_tb.make_cfg(sdu_timed, MODE_SDU, 1, 4, 20));
    pwe_tb.ahb_sync();
    pwe_tb.fetch(REG_COUNTERS + 4 * EV_TIMEOUT, first_count);
    seq_before = pwe_tb.model.vcs[timed].seq;
    closes_before = pwe_tb.model.timer_closes;

    // Two packets by count and four cells left open
    cells = pwe_tb.make_sdu(sdu_timed, 4 * 48 - 8, 4 * 48 - 8, 0, 0, '0);
    for (int index = 0; index < 20; index++) begin
      pwe_tb.send_cell(timed, 3'b000, 0, 30);
      if (index == 6 || index == 7) begin
        pwe_tb.send(cells[index - 6], 0);
      end
    end

    start = pwe_tb.core_cycle;
    round = 0;
    count = first_count;
    while ((pwe_tb.u_cells.pending() > 0 || pwe_tb.model.vcs[timed].stream.size() > 0 ||
            count == first_count) && pwe_tb.core_cycle - start < 40000) begin
      int id;
      int cells;
      int sdu_max;
      cells = round % 3 == 0 ? 0 : 29 + 2 * (round % 2);
      sdu_max = round % 3 == 0 ? 0 : 193 + 62 * (round % 2);
      void'(pwe_tb.commit(timed, pwe_tb.make_cfg(timed, MODE_N_TO_ONE, cells, 0, 0), RESP_ERROR));
      void'(pwe_tb.commit(sdu_timed, pwe_tb.make_cfg(sdu_timed, MODE_SDU, 1, sdu_max, 0),
                          RESP_ERROR));
      id = pwe_tb.post_fetch(REG_COUNTERS + 4 * EV_TIMEOUT, "timeout count");
      pwe_tb.ahb_sync();
      count = control.value_of[id];
      round++;
      pwe_tb.cycles(40);
    end
    $display("refused commits around traffic: %0d rounds, %0d cycles", round,
             pwe_tb.core_cycle - start);
    if (count != first_count + 1) begin
      pwe_tb.fail($sformatf("open SDU on VC %0d timed out %0d times, expected once", sdu_timed,
                            count - first_count));
    end else begin
      pwe_tb.model.sdu_timeout(sdu_timed);
    end
    if (pwe_tb.model.vcs[timed].stream.size() > 0 ||
        pwe_tb.model.timer_closes != closes_before + 1) begin
      pwe_tb.fail($sformatf("open packet of VC %0d not closed by its timer:%s", timed,
                            pwe_tb.model.missing()));
    end
    if (pwe_tb.model.vcs[timed].seq != seq_before + 3) begin
      pwe_tb.fail($sformatf("VC %0d sent %0d packets, expected 3", timed,
                            pwe_tb.model.vcs[timed].seq - seq_before));
    end
    read_static(timed, pwe_tb.model.vcs[timed].cfg);
    read_static(sdu_timed, pwe_tb.model.vcs[sdu_timed].cfg);
    pwe_tb.set_tick(1474);
    pwe_tb.ahb_sync();

    // Both still run under their old settings
    repeat (8) begin
      pwe_tb.send_cell(timed, 3'b000, 0, 0);
    end
    pwe_tb.send_sdu(sdu_timed, 3 * 48 - 8, 3 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.wait_idle(20000);
  endtask

  // The staging register keeps its words across a refused commit, so a retry of word 3 alone
  // commits them
  task automatic staging_retry(input vc_list_t taken, output vc_list_t used);
    int staged;
    int other;
    static_cfg_t cfg;
    static_cfg_t refused;
    logic [127:0] record;

    used = pick_other_vcs(2, taken);
    staged = used[0];
    other = used[1];
    pwe_tb.configure(staged, pwe_tb.make_cfg(staged, MODE_ONE_TO_ONE, 4, 0, 0));
    pwe_tb.configure(other, pwe_tb.make_cfg(other, MODE_SDU, 1, 8, 0));
    pwe_tb.ahb_sync();
    pwe_tb.send_cell(staged, 3'b000, 0, 0);
    pwe_tb.wait_idle(20000);

    cfg = pwe_tb.make_cfg(staged, MODE_ONE_TO_ONE, 6, 0, 0);
    record = cfg;
    for (int word = 0; word < 3; word++) begin
      void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 4 * word),
                              record[127 - 32 * word -: 32], RESP_OKAY, "staging write"));
    end
    refused = cfg;
    refused.cell_count = 29;
    void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 12), refused[31:0], RESP_ERROR,
                            "word 3 with cell_count 29"));
    refused = pwe_tb.make_cfg(other, MODE_SDU, 1, 0, 0);
    void'(pwe_tb.post_write(TABLE_STATIC + 18'(16 * other + 12), refused[31:0], RESP_ERROR,
                            "word 3 with sdu_max 0 to another VC"));
    read_static(staged, pwe_tb.model.vcs[staged].cfg);
    read_static(other, pwe_tb.model.vcs[other].cfg);
    control.set_action(pwe_tb.post_write(TABLE_STATIC + 18'(16 * staged + 12), record[31:0],
                                         RESP_OKAY, "word 3 retried alone"),
                       ACTION_COMMIT, staged, cfg);
    read_static(staged, cfg);
    pwe_tb.ahb_sync();

    repeat (6) begin
      pwe_tb.send_cell(staged, 3'b000, 0, 0);
    end
    pwe_tb.send_sdu(other, 8 * 48 - 8, 8 * 48 - 8, 0, 0, '0, 0);
    pwe_tb.wait_idle(20000);
  endtask

  // Both refusals at once: a closing commit out of range on an engine whose parked descriptor
  // register is full, with the descriptor queue full and the packet bus held
  task automatic parked_and_range(input vc_list_t taken, output vc_list_t used);
    vc_list_t lists[ENGINES];
    vc_list_t fill_vcs;
    bit skip[int];
    int engine;
    int closer;
    int held;
    static_cfg_t cfg;
    logic [255:0] kept;
    longint last_taken;

    foreach (taken[index]) begin
      skip[taken[index]] = 1;
    end
    for (int vc = 0; vc < VCS; vc++) begin
      if (!skip.exists(vc)) begin
        lists[engine_of(11'(vc), ENGINE_BITS)].push_back(vc);
      end
    end
    for (int index = 0; index < ENGINES; index++) begin
      for (int count = 0; count < 3; count++) begin
        fill_vcs.push_back(lists[index][2 * count]);
      end
    end
    engine = $urandom_range(0, ENGINES - 1);
    closer = lists[engine][1];
    held = lists[engine][3];
    foreach (fill_vcs[index]) begin
      pwe_tb.configure(fill_vcs[index], pwe_tb.make_cfg(fill_vcs[index], MODE_N_TO_ONE, 1, 0,
                                                        0));
    end
    pwe_tb.configure(closer, pwe_tb.make_cfg(closer, MODE_N_TO_ONE, 28, 0, 0));
    pwe_tb.configure(held, pwe_tb.make_cfg(held, MODE_N_TO_ONE, 28, 0, 0));
    pwe_tb.ahb_sync();
    repeat (3) begin
      pwe_tb.send_cell(closer, 3'b000, 0, 0);
      pwe_tb.send_cell(held, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(10000);

    pwe_tb.u_sink.set_ready(2);
    traffic(fill_vcs, 360, 0, 0);
    last_taken = -1;
    while (last_taken != pwe_tb.cells_taken) begin
      last_taken = pwe_tb.cells_taken;
      pwe_tb.cycles(400);
    end
    if (pwe_tb.u_cells.pending() == 0) begin
      pwe_tb.fail("the cell bus never stopped with the packet bus held");
    end

    // The first closing commit parks a descriptor if the engine has none parked yet
    void'(pwe_tb.commit(closer, pwe_tb.make_cfg(closer, MODE_OFF, 28, 0, 0), ANY));
    pwe_tb.ahb_sync();
    read_records(held, kept);
    cfg = pwe_tb.model.vcs[held].cfg;
    cfg.cell_count = 10;
    void'(pwe_tb.commit(held, cfg, RESP_ERROR));
    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_N_TO_ONE, 29, 0, 0), RESP_ERROR));
    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_SDU, 28, 0, 0), RESP_ERROR));
    void'(pwe_tb.commit(held, cfg, RESP_ERROR));
    post_records(held, kept, "after refused commits with a descriptor parked");
    pwe_tb.ahb_sync();

    // With the packet bus released the range refusal stands alone, and the open packet
    // closes at its old count
    pwe_tb.u_sink.set_ready(0);
    pwe_tb.wait_idle(100000);
    void'(pwe_tb.commit(held, pwe_tb.make_cfg(held, MODE_ONE_TO_ONE, 0, 0, 0), RESP_ERROR));
    post_records(held, kept, "after a refused commit");
    pwe_tb.ahb_sync();
    repeat (25) begin
      pwe_tb.send_cell(held, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(20000);
    used = {fill_vcs, closer, held};
  endtask

  // A write of state word 3 sets seq and is never range-checked, even where its data read as
  // a static word 3 would be refused. The VC holds an open packet meanwhile.
  task automatic seq_writes(input vc_list_t taken, output vc_list_t used);
    logic [15:0] values[$];
    logic [255:0] kept;
    int vc;

    used = pick_other_vcs(1, taken);
    vc = used[0];
    pwe_tb.configure(vc, pwe_tb.make_cfg(vc, MODE_ONE_TO_ONE, 4, 0, 0));
    pwe_tb.ahb_sync();
    repeat (6) begin
      pwe_tb.send_cell(vc, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(20000);
    read_records(vc, kept);

    // Modes 1 and 2 with cell_count 0, 29 or 31, mode 3 with sdu_max 0 or 224
    values = '{16'h4000, 16'h40F8, 16'h8000, 16'h80E8, 16'hC000, 16'hFFFF};
    foreach (values[index]) begin
      static_cfg_t word;
      word = '0;
      word[31:0] = {values[index], 16'h0};
      if (!pwe_tb.model.commit_refused(word)) begin
        pwe_tb.fail($sformatf("seq %04x reads as static word 3 in range", values[index]));
      end
      control.set_action(pwe_tb.post_write(TABLE_STATE + 18'(16 * vc + 12), word[31:0], RESP_OKAY,
                                           $sformatf("seq write of %04x to VC %0d", values[index],
                                                     vc)),
                         ACTION_SEQ, vc, 128'(values[index]));
      void'(pwe_tb.post_read(TABLE_STATE + 18'(16 * vc + 12), {values[index], kept[15:0]},
                             $sformatf("state word 3 of VC %0d after writing seq %04x", vc,
                                       values[index])));
    end
    pwe_tb.set_seq(vc, int'(kept[31:16]));
    post_records(vc, kept, "after its seq was written and restored");
    pwe_tb.ahb_sync();

    repeat (2) begin
      pwe_tb.send_cell(vc, 3'b000, 0, 0);
    end
    pwe_tb.wait_idle(20000);
  endtask

  // Both records of a VC, static above state, each word 0 first
  function automatic logic [17:0] record_address(input int vc, input int word);
    return (word < 4 ? TABLE_STATIC : TABLE_STATE) + 18'(16 * vc + 4 * (word % 4));
  endfunction

  task automatic read_records(input int vc, output logic [255:0] record);
    int ids[8];
    for (int word = 0; word < 8; word++) begin
      ids[word] = pwe_tb.post_fetch(record_address(vc, word), $sformatf("record word %0d", word));
    end
    pwe_tb.ahb_sync();
    for (int word = 0; word < 8; word++) begin
      record[255 - 32 * word -: 32] = control.value_of[ids[word]];
    end
  endtask

  function automatic void post_records(input int vc, input logic [255:0] record,
                                       input string what);
    for (int word = 0; word < 8; word++) begin
      void'(pwe_tb.post_read(record_address(vc, word), record[255 - 32 * word -: 32],
                             $sformatf("%s word %0d of VC %0d %s", word < 4 ? "static" : "state",
                                       word % 4, vc, what)));
    end
  endfunction

endmodule
