// Cell bus intake with framing and tag checks, an eight-cell pool and dispatch to the engines.
module pwe_intake #(
  parameter int ENGINES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic                       init_done,
  input  logic                       cell_valid,
  output logic                       cell_ready,
  input  logic                       cell_sop,
  input  logic [127:0]               cell_data,
  output logic                       disp_valid,
  output logic [ENGINES-1:0]         disp_engine,
  output logic [1:0]                 disp_beat,
  output logic [127:0]               disp_data,
  output logic [10:0]                disp_vc,
  input  logic [ENGINES-1:0]         engine_room,
  output logic [pwe_pkg::EVENTS-1:0] events
);

  import pwe_pkg::*;

  localparam int ENTRIES = 8;
  localparam int ENGINE_BITS = $clog2(ENGINES);

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] pick;
    logic               seen;
    pick = '0;
    seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      pick[index] = request[index] & ~seen;
      seen = seen | request[index];
    end
    return pick;
  endfunction

  function automatic logic [ENGINES-1:0] lowest_engine(input logic [ENGINES-1:0] request);
    logic [ENGINES-1:0] pick;
    logic               seen;
    pick = '0;
    seen = 1'b0;
    for (int index = 0; index < ENGINES; index++) begin
      pick[index] = request[index] & ~seen;
      seen = seen | request[index];
    end
    return pick;
  endfunction

  // PIN REGISTERS
  logic         in_valid;
  logic         in_sop;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= cell_valid & cell_ready;
      in_sop <= cell_sop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cell_data;
  end

  // FRAMING
  logic [1:0]         expect_beat;    // next beat of the cell being taken, 0 for none
  logic [1:0]         expect_next;
  logic               cell_bad;       // its beat 0 had reserved tag bits set
  logic [ENGINES-1:0] fill_engine;
  logic [ENGINES-1:0] tag_engine;
  logic [2:0]         tag_engine_index;
  logic               partial;
  logic               take_first;
  logic               take_rest;
  logic               stray;
  logic               complete;
  logic               tag_bad;

  assign partial = expect_beat != 2'd0;
  assign take_first = in_valid & in_sop;
  assign take_rest = in_valid & ~in_sop & partial;
  assign stray = in_valid & ~in_sop & ~partial;
  assign complete = take_rest & (expect_beat == 2'd3);
  assign tag_bad = (|in_data[127:123]) | (|in_data[111:110]) | (|in_data[103:32]);
  assign tag_engine_index = engine_of(in_data[122:112], ENGINE_BITS);

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      tag_engine[engine] = tag_engine_index == 3'(engine);
    end
  end

  always_comb begin
    expect_next = expect_beat;
    if (take_first) begin
      expect_next = 2'd1;
    end else if (take_rest) begin
      expect_next = expect_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_beat <= 2'd0;
      cell_bad <= 1'b0;
      fill_engine <= '0;
    end else begin
      expect_beat <= expect_next;
      if (take_first) begin
        cell_bad <= tag_bad;
        fill_engine <= tag_engine;
      end
    end
  end

  // EVENTS
  // A partial cell cut by a new beat 0 counts once, a stray beat counts each time.
  logic cell_in_event;
  logic misframed_event;
  logic bad_tag_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_in_event <= 1'b0;
      misframed_event <= 1'b0;
      bad_tag_event <= 1'b0;
    end else begin
      cell_in_event <= complete & ~cell_bad;
      misframed_event <= stray | (take_first & partial);
      bad_tag_event <= complete & cell_bad;
    end
  end

  always_comb begin
    events = '0;
    events[EV_CELL_IN] = cell_in_event;
    events[EV_MISFRAMED] = misframed_event;
    events[EV_BAD_TAG] = bad_tag_event;
  end

  // POOL
  // Beat 0 keeps only the VC, port and ATM header, since a good cell has its reserved
  // bits zero.
  logic [ENTRIES-1:0]             pool_valid;
  logic [ENTRIES-1:0]             fill_select;      // entry taking the current cell
  logic [2:0]                     fill_index;
  logic [ENTRIES-1:0]             fill_done;
  logic [ENTRIES-1:0]             send_done;
  logic [ENTRIES-1:0]             valid_next;
  logic [ENTRIES-1:0][48:0]       pool_tag;
  logic [ENTRIES-1:0][2:0][127:0] pool_payload;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [3:0]        beat_load;
    logic [3:0]        beat_clk;
    logic [48:0]       tag;
    logic [2:0][127:0] payload;

    assign beat_load[0] = take_first & fill_select[entry];
    for (genvar beat = 1; beat < 4; beat++) begin : g_load
      assign beat_load[beat] = take_rest & fill_select[entry] & (expect_beat == 2'(beat));
    end

    for (genvar beat = 0; beat < 4; beat++) begin : g_gate
      pwe_clock_gate u_gate (
        .clk     (clk),
        .en      (beat_load[beat]),
        .test_en (test_en),
        .gclk    (beat_clk[beat])
      );
    end

    always_ff @(posedge beat_clk[0]) begin
      tag <= {in_data[122:112], in_data[109:104], in_data[31:0]};
    end

    for (genvar beat = 1; beat < 4; beat++) begin : g_payload
      logic [127:0] data;

      always_ff @(posedge beat_clk[beat]) begin
        data <= in_data;
      end

      assign payload[beat - 1] = data;
    end

    assign pool_tag[entry] = tag;
    assign pool_payload[entry] = payload;
  end

  always_comb begin
    fill_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_index = fill_index | ({3{fill_select[entry]}} & 3'(entry));
    end
  end

  assign fill_done = (complete & ~cell_bad) ? fill_select : '0;
  assign valid_next = (pool_valid | fill_done) & ~send_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_valid <= '0;
      fill_select <= '0;
    end else begin
      pool_valid <= valid_next;
      if (expect_next == 2'd0) begin
        fill_select <= lowest_entry(~valid_next);
      end
    end
  end

  // CELL READY
  // The beat taken in this cycle is not known yet, so room is kept for it. Beats 1 and 2
  // of a cell need no new entry, but beat 3 may free the bus for a new beat 0.
  logic [ENTRIES-1:0] free_next;
  logic               one_free;
  logic               two_free;
  logic               ready_next;

  assign free_next = ~valid_next;
  assign one_free = |free_next;

  always_comb begin
    two_free = 1'b0;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        two_free = two_free | (free_next[first] & free_next[second]);
      end
    end
  end

  always_comb begin
    case (expect_next)
      2'd0: ready_next = one_free;
      2'd3: ready_next = two_free;
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= init_done & ready_next;
    end
  end

  // ORDER PER ENGINE
  // Each engine has a queue of pool indices, oldest at position 0.
  logic [ENGINES-1:0]      queue_push;
  logic [ENGINES-1:0]      queue_pop;
  logic [ENGINES-1:0]      queue_waiting;
  logic [ENGINES-1:0][2:0] queue_head;

  assign queue_push = (complete & ~cell_bad) ? fill_engine : '0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_queue
    logic [ENTRIES-1:0][2:0] position_index;
    logic [ENTRIES-1:0]      position_used;
    logic [ENTRIES-1:0]      used_after_pop;
    logic [ENTRIES-1:0]      push_position;

    assign used_after_pop = queue_pop[engine] ? (position_used >> 1) : position_used;
    assign push_position = used_after_pop ^ {used_after_pop[ENTRIES-2:0], 1'b1};

    always_ff @(posedge clk) begin
      if (rst) begin
        position_used <= '0;
      end else begin
        position_used <= used_after_pop | (queue_push[engine] ? push_position : '0);
      end
    end

    for (genvar position = 0; position < ENTRIES; position++) begin : g_position
      logic [2:0] shifted;

      if (position == ENTRIES - 1) begin : g_last
        assign shifted = position_index[position];
      end else begin : g_inner
        assign shifted = position_index[position + 1];
      end

      always_ff @(posedge clk) begin
        if (queue_push[engine] && push_position[position]) begin
          position_index[position] <= fill_index;
        end else if (queue_pop[engine]) begin
          position_index[position] <= shifted;
        end
      end
    end

    assign queue_waiting[engine] = position_used[0];
    assign queue_head[engine] = position_index[0];
  end

  // DISPATCH
  // A cell is chosen two cycles before its beat 0 is on the bus. The engine's room stays
  // high until then, because only that beat 0 lowers it.
  logic                send_busy;
  logic [ENTRIES-1:0]  send_select;
  logic [ENGINES-1:0]  send_engine;
  logic [1:0]          send_beat;
  logic                send_last;
  logic [ENGINES-1:0]  launch_request;
  logic [ENGINES-1:0]  launch_grant;
  logic [ENGINES-1:0]  after_turn;
  logic [ENGINES-1:0]  turn;           // engines after the last one served
  logic [ENGINES-1:0]  turn_next;
  logic [2:0]          launch_index;
  logic [ENTRIES-1:0]  launch_select;
  logic                launch;

  assign send_last = send_busy & (send_beat == 2'd3);
  assign send_done = send_last ? send_select : '0;
  assign launch_request = queue_waiting & engine_room;
  assign launch = (~send_busy | send_last) & (|launch_request);
  assign after_turn = launch_request & turn;
  assign launch_grant = (|after_turn) ? lowest_engine(after_turn) : lowest_engine(launch_request);
  assign queue_pop = launch ? launch_grant : '0;

  always_comb begin
    launch_index = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      launch_index = launch_index | ({3{launch_grant[engine]}} & queue_head[engine]);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      launch_select[entry] = launch_index == 3'(entry);
    end
    turn_next = '0;
    for (int engine = 1; engine < ENGINES; engine++) begin
      turn_next[engine] = turn_next[engine - 1] | launch_grant[engine - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_busy <= 1'b0;
      send_select <= '0;
      send_engine <= '0;
      send_beat <= 2'd0;
      turn <= '0;
    end else if (launch) begin
      send_busy <= 1'b1;
      send_select <= launch_select;
      send_engine <= launch_grant;
      send_beat <= 2'd0;
      turn <= turn_next;
    end else if (send_busy) begin
      send_busy <= ~send_last;
      send_beat <= send_beat + 2'd1;
    end
  end

  // DISPATCH BUS
  logic [127:0] beat_data;
  logic [10:0]  beat_vc;
  logic [3:0]   beat_select;
  logic         bus_clk;

  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      beat_select[beat] = send_beat == 2'(beat);
    end
    beat_data = '0;
    beat_vc = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beat_vc = beat_vc | ({11{send_select[entry]}} & pool_tag[entry][48:38]);
      beat_data = beat_data | ({128{send_select[entry] & beat_select[0]}}
                               & {5'd0, pool_tag[entry][48:38], 2'd0, pool_tag[entry][37:32],
                                  72'd0, pool_tag[entry][31:0]});
      for (int beat = 1; beat < 4; beat++) begin
        beat_data = beat_data | ({128{send_select[entry] & beat_select[beat]}}
                                 & pool_payload[entry][beat - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      disp_engine <= '0;
      disp_beat <= 2'd0;
    end else begin
      disp_valid <= send_busy;
      disp_engine <= send_engine;
      disp_beat <= send_beat;
    end
  end

  pwe_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (send_busy),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    disp_data <= beat_data;
    disp_vc <= beat_vc;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_first && !partial) || (|(fill_select & ~pool_valid)));
      assert (!(disp_valid && disp_beat == 2'd0) || (|(disp_engine & engine_room)));
    end
  end

endmodule
