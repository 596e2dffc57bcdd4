// Self-checking top-level testbench of the interworking engine.
module pwe_tb;

  import pwe_pkg::*;
  import pwe_model_pkg::*;
  import pwe_tb_pkg::*;

  localparam int BOUND_HCLK = 25;        // longest AHB data phase, in hclk cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 32;
  localparam int INIT_CYCLES = 256;

  // CLOCKS
  real  core_period_ns;
  logic core_clk;
  logic hclk;

  initial begin
    core_period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  // DUT PORTS
  logic         core_rst_n;
  logic         hresetn;
  logic         cell_valid;
  logic         cell_ready;
  logic         cell_sop;
  logic [127:0] cell_data;
  logic         pkt_valid;
  logic         pkt_ready;
  logic         pkt_sop;
  logic         pkt_eop;
  logic [4:0]   pkt_empty;
  logic [255:0] pkt_data;
  logic         ahb_hsel;
  logic [17:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [17:0]  scan_out;

  pwe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_sop      (cell_sop),
    .cell_data     (cell_data),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_sop       (pkt_sop),
    .pkt_eop       (pkt_eop),
    .pkt_empty     (pkt_empty),
    .pkt_data      (pkt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (18'h0),
    .scan_out      (scan_out)
  );

  // BENCH UNITS
  logic core_up;                         // core out of reset, outputs defined

  pwe_cell_source u_cells (
    .clk        (core_clk),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_sop   (cell_sop),
    .cell_data  (cell_data)
  );

  pwe_packet_sink u_sink (
    .clk       (core_clk),
    .enabled   (core_up),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_sop   (pkt_sop),
    .pkt_eop   (pkt_eop),
    .pkt_empty (pkt_empty),
    .pkt_data  (pkt_data)
  );

  pwe_ahb_master #(
    .BOUND_HCLK    (BOUND_HCLK),
    .POWER_ON_HCLK (FABRIC_RESET_CYCLES)
  ) u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  pwe_tests u_tests ();

  // MODEL AND ERRORS
  pwe_model model;
  longint   core_cycle;
  string    test_name;

  initial begin
    model = new();
    errors = new();
    control = new(model, errors);
    stimulus = new();
    core_cycle = 0;
  end

  function automatic void fail(string text);
    errors.fail(text);
    if (errors.count >= 20) begin
      finish();
    end
  endfunction

  // CORE RESET
  int     reset_low;                     // cycles core_rst_n has been low
  longint released_at;                   // cycle core_rst_n last rose
  bit     ever_released;

  initial begin
    core_rst_n = 1'b0;
    core_up = 1'b0;
    reset_low = 0;
    released_at = 0;
    ever_released = 0;
  end

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  endtask

  // CELL BUS AND RESET MONITOR
  longint cells_taken;
  longint phase_cells;                   // cells taken before the phase began
  longint phase_first_cycle;             // first beat of the phase's first cell
  longint last_cell_cycle;
  longint sop_cycle;
  int     beat_count;

  initial begin
    cells_taken = 0;
    phase_cells = 0;
    phase_first_cycle = -1;
    last_cell_cycle = 0;
    sop_cycle = 0;
    beat_count = 0;
  end

  function automatic void mark_phase();
    phase_cells = cells_taken;
    phase_first_cycle = -1;
  endfunction

  // Core cycles per cell taken since the phase began, first beat to last
  function automatic real phase_rate();
    if (cells_taken == phase_cells || phase_first_cycle < 0) begin
      return 0.0;
    end
    return real'(last_cell_cycle - phase_first_cycle + 1) / real'(cells_taken - phase_cells);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    errors.cycle = core_cycle;

    if (!core_rst_n) begin
      reset_low++;
      if (reset_low >= 4) begin
        core_up <= 1'b0;
        if (cell_ready !== 1'b0) begin
          fail("cell_ready not low in core reset");
        end
        if (pkt_valid !== 1'b0) begin
          fail("pkt_valid not low in core reset");
        end
      end
    end else begin
      if (reset_low > 0) begin
        model.core_reset();
        released_at = core_cycle;
        ever_released = 1;
        beat_count = 0;
      end
      reset_low = 0;
      core_up <= ever_released;
    end

    if (ever_released && core_rst_n) begin
      if ($isunknown(cell_ready)) begin
        fail("cell_ready unknown");
      end
      if (core_cycle - released_at < INIT_CYCLES && cell_ready === 1'b1) begin
        fail("cell_ready high while the tables clear");
      end
    end

    if (cell_valid === 1'b1 && cell_ready === 1'b1) begin
      model.beat(cell_sop, cell_data, core_cycle);
      if (cell_sop) begin
        beat_count = 1;
        sop_cycle = core_cycle;
      end else if (beat_count > 0) begin
        beat_count++;
      end
      if (beat_count == 4) begin
        beat_count = 0;
        cells_taken++;
        if (phase_first_cycle < 0) begin
          phase_first_cycle = sop_cycle;
        end
        last_cell_cycle = core_cycle;
      end
    end
  end

  // PACKET SCOREBOARD
  always @(posedge core_clk) begin
    while (u_sink.done.size() > 0) begin
      string message;
      byte_queue_t packet;
      longint cycle;
      packet = u_sink.done.pop_front();
      cycle = u_sink.done_cycle.pop_front();
      message = model.check_packet(packet, cycle);
      if (message != "") begin
        fail(message);
      end
    end
  end

  // REGISTER ACCESS
  // Accesses are posted without waiting and checked as they end, so that waiting is
  // confined to ahb_sync.
  function automatic int post(input bit write, input logic [17:0] addr, input logic [31:0] data,
                              input int resp, input logic [31:0] mask, input string what);
    return control.post(write, addr, data, resp, mask, what);
  endfunction

  function automatic int post_read(input logic [17:0] addr, input logic [31:0] want,
                                   input string what);
    return control.read(addr, want, what);
  endfunction

  function automatic int post_fetch(input logic [17:0] addr, input string what);
    return control.fetch(addr, what);
  endfunction

  function automatic int post_write(input logic [17:0] addr, input logic [31:0] data,
                                    input int resp, input string what);
    return control.write(addr, data, resp, what);
  endfunction

  // Waits until every posted access has ended and been checked
  task automatic ahb_sync();
    while (control.pending()) begin
      @(posedge hclk);
    end
    @(posedge core_clk);
  endtask

  // Polls STATUS until the tables are clear and the control path answers OKAY
  task automatic wait_init();
    int id;
    int tries;
    tries = 0;
    do begin
      id = post(0, REG_STATUS, 0, ANY, 0, "STATUS");
      ahb_sync();
      tries++;
    end while ((control.resp_of[id] != 0 || control.value_of[id][0] !== 1'b1) && tries < 400);
    if (tries >= 400) begin
      fail("init done never read");
    end
    u_ahb.enable_checks(1);
  endtask

  // CONFIGURATION
  function automatic static_cfg_t make_cfg(input int vc, input logic [1:0] mode, input int cells,
                                           input int sdu_max, input int timer);
    return stimulus.make_cfg(vc, mode, cells, sdu_max, timer);
  endfunction

  function automatic int commit(input int vc, input static_cfg_t cfg, input int resp);
    return control.commit(vc, cfg, resp);
  endfunction

  function automatic void configure(input int vc, input static_cfg_t cfg);
    control.configure(vc, cfg);
  endfunction

  function automatic void set_tick(input int value);
    control.set_tick(value);
  endfunction

  function automatic void set_clp1_limit(input int value);
    control.set_clp1_limit(value);
  endfunction

  function automatic void set_seq(input int vc, input int value);
    control.set_seq(vc, value);
  endfunction

  function automatic void clear_counter(input int event_index);
    control.clear_counter(event_index);
  endfunction

  // CELLS
  function automatic cell_bits_t make_cell(input int vc, input logic [2:0] pti, input bit clp);
    return stimulus.make_cell(vc, pti, clp);
  endfunction

  function automatic cell_queue_t make_sdu(input int vc, input int length, input int length_field,
                                           input bit corrupt_crc, input bit efci,
                                           input logic [255:0] clp_mask);
    return stimulus.make_sdu(vc, length, length_field, corrupt_crc, efci, clp_mask);
  endfunction

  function automatic void send(input cell_bits_t cell_beats, input int gap);
    stimulus.send(cell_beats, gap);
  endfunction

  function automatic void send_cell(input int vc, input logic [2:0] pti, input bit clp,
                                    input int gap);
    stimulus.send_cell(vc, pti, clp, gap);
  endfunction

  function automatic void send_sdu(input int vc, input int length, input int length_field,
                                   input bit corrupt_crc, input bit efci,
                                   input logic [255:0] clp_mask, input int gap);
    stimulus.send_sdu(vc, length, length_field, corrupt_crc, efci, clp_mask, gap);
  endfunction

  // IDLE AND CHECKS
  longint idle_start;
  longint quiet_from;
  int     idle_limit;
  int     idle_quiet = 200;                // cycles without output that count as idle

  function automatic void idle_begin(input int limit_cycles);
    idle_start = core_cycle;
    quiet_from = core_cycle;
    idle_limit = limit_cycles;
  endfunction

  // 0 while waiting, 1 when the cell queue is empty and every packet that must come was seen
  function automatic int idle_step();
    if (u_cells.pending() > 0 || pkt_valid === 1'b1 || u_sink.busy()) begin
      quiet_from = core_cycle;
    end
    if (core_cycle - quiet_from > idle_quiet && core_cycle % 64 == 0 && model.due_packets() == 0) begin
      return 1;
    end
    if (core_cycle - idle_start > idle_limit) begin
      if (u_cells.pending() > 0) begin
        fail($sformatf("cell bus still holds %0d beats", u_cells.pending()));
      end else begin
        fail($sformatf("%0d packets never came:%s", model.due_packets(), model.missing()));
      end
      return 1;
    end
    return 0;
  endfunction

  task automatic wait_idle(input int limit_cycles);
    idle_begin(limit_cycles);
    while (idle_step() == 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  int counter_ids[EVENTS];

  function automatic void post_counters();
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      counter_ids[event_index] = post_fetch(REG_COUNTERS + 18'(4 * event_index), "counter read");
    end
  endfunction

  function automatic void compare_counters(input string where);
    logic [31:0] seen[EVENTS];
    string text;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      seen[event_index] = control.value_of[counter_ids[event_index]];
    end
    text = model.check_counters(seen);
    if (text != "") begin
      fail($sformatf("%s:%s", where, text));
    end
  endfunction

  task automatic check_counters(input string where);
    post_counters();
    ahb_sync();
    compare_counters(where);
  endtask

  function automatic void post_free_check(input string where);
    void'(post_read(REG_FREE_SLOTS, SLOTS - model.held_slots(), $sformatf("FREE_SLOTS %s", where)));
  endfunction

  // Discards free their slots without output, so the count is polled until it settles
  task automatic check_free(input string where);
    logic [31:0] free;
    int want;
    want = SLOTS - model.held_slots();
    for (int tries = 0; tries < 40; tries++) begin
      fetch(REG_FREE_SLOTS, free);
      if (free == want) begin
        return;
      end
      cycles(500);
    end
    fail($sformatf("FREE_SLOTS %s reads %0d, expected %0d", where, free, want));
  endtask

  // Reads a register now and returns its value
  task automatic fetch(input logic [17:0] addr, output logic [31:0] data);
    int id;
    id = post_fetch(addr, $sformatf("read of %05x", addr));
    ahb_sync();
    data = control.value_of[id];
  endtask

  // Disables every VC in the list, closing what is open, and waits for the output
  task automatic close_all(input int vcs[$]);
    foreach (vcs[index]) begin
      configure(vcs[index], '0);
    end
    ahb_sync();
    wait_idle(200000);
  endtask

  // DESIGN ASSERTIONS
  // The design's checks are gated by its synchronized resets, which reach them only a few
  // cycles after the pins fall. From a random start state they would fire on that state, so
  // they stay off until both resets have been applied and released once.
  initial begin
    $assertoff(0, dut);
    wait (core_rst_n === 1'b1 && hresetn === 1'b1);
    $asserton(0, dut);
  end

  // RUN
  longint watchdog_cycles;

  initial begin
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len() * 7919));
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // Power-on: both resets together at their minimum lengths
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    u_tests.run(test_name);
    finish();
  end

  // Watchdog
  initial begin
    while (!(core_cycle >= watchdog_cycles && watchdog_cycles > 0)) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish();
  end

  function automatic void finish();
    int total;
    total = errors.count + u_ahb.faults + u_sink.faults;
    $display("%s: %0d cells in, %0d packets out, %0d core cycles, longest AHB access %0d hclk",
             test_name, cells_taken, u_sink.packets, core_cycle, u_ahb.longest_wait);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("bench failed");
    end
    $finish;
  endfunction

endmodule
