// Interworking engine: per-VC context pipeline for the cell modes, AAL5 reassembly and the sweep.
module pwe_engine #(
  parameter int ENGINES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  output logic         init_done,

  // DISPATCH
  input  logic         disp_valid,
  input  logic [1:0]   disp_beat,
  input  logic [127:0] disp_data,
  input  logic [10:0]  disp_vc,
  output logic         room,

  input  logic [11:0]  now,

  // BUFFER MANAGER
  input  logic         slot_avail,
  input  logic [10:0]  slot_next,
  output logic         slot_take,
  input  logic         clp1_block,

  // CELL WRITES
  output logic         wr_req,
  output logic [3:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,
  input  logic         wr_gnt,
  output logic         link_req,
  output logic [10:0]  link_slot,
  output logic [10:0]  link_next,
  input  logic         link_gnt,

  // DESCRIPTORS
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready,

  // CONTEXT ACCESS
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic         ctx_table,
  input  logic [10:0]  ctx_vc,
  input  logic [127:0] ctx_wdata,
  output logic         ctx_ack,
  output logic         ctx_err,
  output logic [127:0] ctx_rdata,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  import pwe_pkg::*;

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int LOCALS = VCS / ENGINES;
  localparam int CONTEXT_ROWS = 256;
  localparam int MACROS = LOCALS / CONTEXT_ROWS;
  localparam int GAP_LIMIT = 24;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  // Fields whose change closes an open packet at a commit
  localparam static_cfg_t CLOSE_FIELDS = '{
    tunnel_label: '1,
    tunnel_ttl: '1,
    pw_label: '1,
    pw_ttl: '1,
    mode: '1,
    cell_count: '1,
    sdu_max: '1,
    default: '0
  };

  // RECEIVE REGISTER
  logic         cell_ready;
  logic [10:0]  cell_vc;
  logic [3:0]   cell_header;
  logic [383:0] cell_payload;
  logic [31:0]  cell_remainder;
  logic [12:0]  cell_pdu_blocks;
  logic [5:0]   cell_cw_length;
  logic         cell_length_nonzero;
  logic         issue_cell;

  pwe_engine_rx u_rx (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .init_done      (init_done),
    .disp_valid     (disp_valid),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_vc        (disp_vc),
    .room           (room),
    .take           (issue_cell),
    .ready          (cell_ready),
    .vc             (cell_vc),
    .header         (cell_header),
    .payload        (cell_payload),
    .remainder      (cell_remainder),
    .pdu_blocks     (cell_pdu_blocks),
    .cw_length      (cell_cw_length),
    .length_nonzero (cell_length_nonzero)
  );

  // PIPELINE STAGES
  // One operation at a time: read (address to the macros), fetch (macro output to the
  // context registers), decide, build and write. The next operation issues in the
  // write cycle at the earliest, so its read follows the write-back and needs no bypass.
  logic stage_read;
  logic stage_fetch;
  logic stage_decide;
  logic stage_build;
  logic stage_write;

  // ISSUE
  logic        pipe_free;
  logic        access_pending;
  logic [4:0]  gap;
  logic        gap_due;
  logic        cell_wait;
  logic        access_wait;
  logic        sweep_wait;
  logic        issue_access;
  logic        issue_sweep;
  logic        issue;
  logic [10:0] sweep_local;
  logic [10:0] cell_local;
  logic [10:0] access_local;
  logic        write_busy;
  logic        desc_full;

  assign pipe_free = ~(stage_read | stage_fetch | stage_decide | stage_build);
  assign gap_due = gap >= 5'(GAP_LIMIT);
  assign cell_wait = cell_ready & ~write_busy & ~desc_full;
  assign access_wait = ctx_req & ~access_pending;
  assign sweep_wait = gap_due & ~desc_full;

  // Cells take any free slot, but once the gap is due a waiting access or sweep visit
  // goes first, so those get one operation in every 32 cycles under full load.
  assign issue_access = init_done & pipe_free & access_wait & (gap_due | ~cell_wait);
  assign issue_sweep = init_done & pipe_free & sweep_wait & ~access_wait;
  assign issue_cell = init_done & pipe_free & cell_wait & ~issue_access & ~issue_sweep;
  assign issue = issue_cell | issue_access | issue_sweep;

  assign cell_local = 11'(cell_vc >> ENGINE_BITS);
  assign access_local = 11'(ctx_vc >> ENGINE_BITS);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      sweep_local <= '0;
      access_pending <= 1'b0;
    end else begin
      if (issue_access || issue_sweep) begin
        gap <= '0;
      end else if (!(&gap)) begin
        gap <= gap + 5'd1;
      end
      if (issue_sweep) begin
        sweep_local <= (sweep_local == 11'(LOCALS - 1)) ? 11'd0 : sweep_local + 11'd1;
      end
      if (issue_access) begin
        access_pending <= 1'b1;
      end else if (ctx_ack) begin
        access_pending <= 1'b0;
      end
    end
  end

  // OPERATION REGISTER
  // The row index doubles as the table clear counter after reset.
  logic         op_cell;
  logic         op_sweep;
  logic         op_access;
  logic [10:0]  op_local;
  logic         op_write;
  logic         op_table;
  logic [127:0] op_wdata;
  logic [3:0]   op_header;
  logic [31:0]  op_remainder;
  logic [13:0]  op_length;
  logic [12:0]  op_pdu_blocks;
  logic [5:0]   op_cw_length;
  logic         op_length_nonzero;
  logic         access_clock;
  logic         cell_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_cell <= 1'b0;
      op_sweep <= 1'b0;
      op_access <= 1'b0;
      op_local <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      op_local <= op_local + 11'd1;
      init_done <= op_local[7:0] == 8'(CONTEXT_ROWS - 1);
    end else if (issue) begin
      op_cell <= issue_cell;
      op_sweep <= issue_sweep;
      op_access <= issue_access;
      if (issue_cell) begin
        op_local <= cell_local;
      end else if (issue_access) begin
        op_local <= access_local;
      end else begin
        op_local <= sweep_local;
      end
    end
  end

  // The access word is taken at issue because the staging register behind ctx_wdata
  // belongs to the fabric reset. Its reset value is the static word of the table clear.
  pwe_clock_gate u_access_gate (
    .clk     (clk),
    .en      (issue_access | rst),
    .test_en (test_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (rst) begin
      op_write <= 1'b0;
      op_table <= 1'b0;
      op_wdata <= '0;
    end else begin
      op_write <= ctx_write;
      op_table <= ctx_table;
      op_wdata <= ctx_wdata;
    end
  end

  pwe_clock_gate u_cell_gate (
    .clk     (clk),
    .en      (issue_cell),
    .test_en (test_en),
    .gclk    (cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    op_header <= cell_header;
    op_remainder <= cell_remainder;
    op_length <= cell_payload[45:32];
    op_pdu_blocks <= cell_pdu_blocks;
    op_cw_length <= cell_cw_length;
    op_length_nonzero <= cell_length_nonzero;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read <= 1'b0;
      stage_fetch <= 1'b0;
      stage_decide <= 1'b0;
      stage_build <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_read <= issue;
      stage_fetch <= stage_read;
      stage_decide <= stage_fetch;
      stage_build <= stage_decide;
      stage_write <= stage_build;
    end
  end

  // CONTEXT MACROS
  logic [MACROS-1:0]        static_ce;
  logic [MACROS-1:0]        state_ce;
  logic                     context_we;
  logic [7:0]               context_row;
  logic [2:0]               op_macro;
  logic [MACROS-1:0][127:0] static_rdata;
  logic [MACROS-1:0][127:0] state_rdata;
  logic [127:0]             state_wdata;
  logic                     static_write_now;
  logic                     state_write_now;

  assign context_row = op_local[7:0];
  assign op_macro = op_local[10:8];
  assign context_we = ~init_done | stage_write;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_context
    assign static_ce[macro] = ~rst & (~init_done | ((op_macro == 3'(macro)) & (stage_read | static_write_now)));
    assign state_ce[macro] = ~rst & (~init_done | ((op_macro == 3'(macro)) & (stage_read | state_write_now)));

    pwe_sram_256x128 u_static (
      .clk     (clk),
      .test_en (test_en),
      .ce      (static_ce[macro]),
      .we      (context_we),
      .addr    (context_row),
      .wdata   (op_wdata),
      .rdata   (static_rdata[macro])
    );

    pwe_sram_256x128 u_state (
      .clk     (clk),
      .test_en (test_en),
      .ce      (state_ce[macro]),
      .we      (context_we),
      .addr    (context_row),
      .wdata   (state_wdata),
      .rdata   (state_rdata[macro])
    );
  end

  // CONTEXT REGISTERS
  // Loaded once per operation straight from the macro outputs and held to its end.
  static_cfg_t cfg;
  run_state_t  run;
  logic [127:0] static_read;
  logic [127:0] state_read;
  logic        context_clock;

  pwe_clock_gate u_context_gate (
    .clk     (clk),
    .en      (stage_fetch),
    .test_en (test_en),
    .gclk    (context_clock)
  );

  always_comb begin
    static_read = '0;
    state_read = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      static_read = static_read | (static_rdata[macro] & {128{op_macro == 3'(macro)}});
      state_read = state_read | (state_rdata[macro] & {128{op_macro == 3'(macro)}});
    end
  end

  always_ff @(posedge context_clock) begin
    cfg <= static_cfg_t'(static_read);
    run <= run_state_t'(state_read);
  end

  // DECIDE
  logic        mode_off;
  logic        mode_sdu;
  logic        mode_cells;
  logic        cell_oam;
  logic        cell_last;
  logic        cell_clp;
  logic        cell_efci;
  logic        over_limit;
  logic        count_reached;
  logic signed [11:0] age;
  logic        expired;
  logic        config_change;
  logic        sdu_user;
  logic        sdu_skip;
  logic        sdu_oversize;
  logic        cell_try;
  logic        clp_refused;
  logic        refuse_clp;
  logic        refuse_buffer;
  logic        store;
  logic        sdu_abort;
  logic        close_count;
  logic        sdu_end;
  logic        sweep_close;
  logic        commit;
  logic        commit_close;
  logic        commit_refused;
  logic        push;
  logic        discard;
  logic        clear;
  logic        state_write;
  logic [31:0] crc_start;
  logic [31:0] crc_advanced;
  logic [13:0] length_gap;

  assign mode_off = cfg.mode == MODE_OFF;
  assign mode_sdu = cfg.mode == MODE_SDU;
  assign mode_cells = ~mode_off & ~mode_sdu;

  // PTI in [3:1], CLP in [0]
  assign cell_oam = op_header[3];
  assign cell_efci = op_header[2];
  assign cell_last = ~op_header[3] & op_header[1];
  assign cell_clp = op_header[0];

  assign over_limit = run.cells >= cfg.sdu_max;
  assign count_reached = ({1'b0, run.cells} + 9'd1) >= {4'd0, cfg.cell_count};
  assign age = signed'(now - run.deadline);
  assign expired = run.open & (cfg.timer != 11'd0) & (age >= 12'sd0);

  assign config_change = |((op_wdata ^ cfg) & CLOSE_FIELDS);

  // Cell outcomes
  assign sdu_user = op_cell & mode_sdu & ~cell_oam & ~run.discarding;
  assign sdu_skip = op_cell & mode_sdu & ~cell_oam & run.discarding;
  assign sdu_oversize = sdu_user & over_limit;
  assign cell_try = (op_cell & mode_cells) | (sdu_user & ~over_limit);
  assign clp_refused = cell_clp & clp1_block;
  assign refuse_clp = cell_try & clp_refused;
  assign refuse_buffer = cell_try & ~clp_refused & ~slot_avail;
  assign store = cell_try & ~clp_refused & slot_avail;
  assign sdu_abort = sdu_oversize | (mode_sdu & (refuse_clp | refuse_buffer));
  assign close_count = store & mode_cells & count_reached;
  assign sdu_end = store & mode_sdu & cell_last;

  // Sweep and commit outcomes
  assign sweep_close = op_sweep & expired & ~mode_off;
  assign commit = op_access & op_write & ~op_table;
  assign commit_close = commit & (run.open | run.discarding) & config_change;
  assign commit_refused = commit_close & run.open & desc_full;

  // Actions
  assign push = close_count | sdu_end | (sdu_abort & run.open) | sweep_close | (commit_close & run.open & ~desc_full);
  assign discard = mode_sdu & (sdu_abort | sweep_close | commit_close);
  assign clear = close_count | sdu_end | sdu_abort | (sdu_skip & cell_last) | sweep_close | (commit_close & ~commit_refused);
  assign state_write = store | clear | (op_access & op_write & op_table);

  // CRC advance over one cell, from the preset at an SDU's first cell
  assign crc_start = run.open ? run.crc : CRC_PRESET;

  pwe_crc #(
    .DATA_BITS (384)
  ) u_advance (
    .crc_in  (crc_start),
    .data    (384'd0),
    .crc_out (crc_advanced)
  );

  // Blocks of 16 bytes against three per stored cell
  assign length_gap = {1'b0, op_pdu_blocks} - {5'd0, run.cells, 1'b0} - {6'd0, run.cells};

  // DECIDE REGISTERS
  logic              dec_store;
  logic              dec_first;
  logic              dec_push;
  logic              dec_discard;
  logic              dec_sdu_end;
  logic              dec_clear;
  logic              dec_keep_discarding;
  logic              dec_state_write;
  logic              dec_static_write;
  logic              dec_ack;
  logic              dec_err;
  logic              dec_single;
  logic              dec_clp_any;
  logic [EVENTS-1:0] dec_events;
  logic [31:0]       dec_crc;
  logic [13:0]       dec_length_gap;
  logic [7:0]        dec_cells;
  logic [15:0]       dec_seq_next;
  logic [11:0]       dec_deadline;
  logic              decide_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_store <= 1'b0;
      dec_push <= 1'b0;
      dec_state_write <= 1'b0;
      dec_static_write <= 1'b0;
      dec_ack <= 1'b0;
      dec_err <= 1'b0;
      dec_events <= '0;
      slot_take <= 1'b0;
    end else begin
      dec_store <= stage_decide & store;
      dec_push <= stage_decide & push;
      dec_state_write <= stage_decide & state_write;
      dec_static_write <= stage_decide & commit & ~commit_refused;
      dec_ack <= stage_decide & op_access;
      dec_err <= stage_decide & commit_refused;
      dec_events <= '0;
      if (stage_decide) begin
        dec_events[EV_VC_OFF] <= op_cell & mode_off;
        dec_events[EV_OAM_DROP] <= op_cell & mode_sdu & cell_oam;
        dec_events[EV_NO_BUFFER] <= refuse_buffer;
        dec_events[EV_CLP1_DROP] <= refuse_clp;
        dec_events[EV_OVERSIZE] <= sdu_oversize;
        dec_events[EV_SDU_DISCARD] <= (mode_sdu & (refuse_clp | refuse_buffer)) | (mode_sdu & commit_close & run.open & ~commit_refused);
        dec_events[EV_TIMEOUT] <= mode_sdu & sweep_close;
      end
      slot_take <= stage_decide & store;
    end
  end

  pwe_clock_gate u_decide_gate (
    .clk     (clk),
    .en      (stage_decide),
    .test_en (test_en),
    .gclk    (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    dec_first <= ~run.open;
    dec_discard <= discard;
    dec_sdu_end <= sdu_end;
    dec_clear <= clear;
    dec_keep_discarding <= sdu_abort & ~cell_last;
    dec_single <= store ? ~run.open : run.cells == 8'd1;
    dec_clp_any <= run.clp | (store & cell_clp);
    dec_crc <= crc_advanced ^ op_remainder;
    dec_length_gap <= length_gap;
    dec_cells <= run.cells + 8'(store);
    dec_seq_next <= (run.seq == 16'hFFFF) ? 16'd1 : run.seq + 16'd1;
    dec_deadline <= now + {1'b0, cfg.timer};
  end

  // CELL WRITE
  logic [10:0] write_slot;

  pwe_engine_wx u_wx (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .load       (issue_cell),
    .payload_in (cell_payload),
    .arrange    (stage_decide & op_cell),
    .mode       (cfg.mode),
    .header     ({cfg.vpi_vci, op_header}),
    .start      (stage_decide & store),
    .slot_in    (slot_next),
    .link       (run.open),
    .link_from  (run.tail),
    .slot       (write_slot),
    .wr_req     (wr_req),
    .wr_bank    (wr_bank),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_gnt     (wr_gnt),
    .link_req   (link_req),
    .link_slot  (link_slot),
    .link_next  (link_next),
    .link_gnt   (link_gnt),
    .busy       (write_busy)
  );

  // BUILD
  logic        crc_good;
  logic        length_good;
  logic        sdu_good;
  logic        build_discard;
  logic        take_seq;
  logic [5:0]  cw_length;
  logic [3:0]  cw_flags;
  run_state_t  state_next;
  descriptor_t desc_next;

  assign crc_good = dec_crc == CRC_RESIDUE;
  assign length_good = op_length_nonzero & (dec_length_gap[13:2] == 12'd0) & (dec_length_gap[1:0] != 2'd0);
  assign sdu_good = crc_good & length_good;
  assign build_discard = dec_discard | (dec_sdu_end & ~sdu_good);
  assign take_seq = dec_push & ~build_discard;

  // State word
  always_comb begin
    state_next = run;
    if (dec_clear) begin
      state_next = '0;
      state_next.seq = take_seq ? dec_seq_next : run.seq;
      state_next.discarding = dec_keep_discarding;
    end else if (dec_store) begin
      state_next.crc = mode_sdu ? dec_crc : 32'd0;
      state_next.cells = dec_cells;
      state_next.deadline = dec_first ? dec_deadline : run.deadline;
      state_next.head = dec_first ? write_slot : run.head;
      state_next.tail = write_slot;
      state_next.efci = cell_efci;
      state_next.clp = dec_clp_any;
      state_next.discarding = 1'b0;
      state_next.open = 1'b1;
    end else begin
      state_next.seq = op_wdata[31:16];
    end
  end

  // Control word: flags, length and sequence number
  always_comb begin
    if (mode_sdu) begin
      cw_flags = {1'b0, cell_efci, dec_clp_any, 1'b0};
      cw_length = op_cw_length;
    end else begin
      cw_flags = 4'd0;
      if (!dec_single) begin
        cw_length = 6'd0;
      end else if (cfg.mode == MODE_N_TO_ONE) begin
        cw_length = 6'(4 + BYTES_N_TO_ONE);
      end else begin
        cw_length = 6'(4 + BYTES_ONE_TO_ONE);
      end
    end
  end

  always_comb begin
    desc_next.reserved = 1'b0;
    desc_next.head = (dec_store & dec_first) ? write_slot : run.head;
    desc_next.cells = dec_cells;
    desc_next.sdu_bytes = (dec_sdu_end & sdu_good) ? op_length : 14'd0;
    desc_next.mode = cfg.mode;
    desc_next.discard = build_discard;
    desc_next.control_word = {4'd0, cw_flags, 2'd0, cw_length, run.seq};
    desc_next.tunnel_label = cfg.tunnel_label;
    desc_next.tunnel_ttl = cfg.tunnel_ttl;
    desc_next.pw_label = cfg.pw_label;
    desc_next.pw_ttl = cfg.pw_ttl;
    desc_next.tc = dec_clp_any ? cfg.tc_clp1 : cfg.tc_clp0;
  end

  // WRITE-BACK REGISTERS
  // The state word resets to the table clear value (seq = 1, all else zero).
  logic state_word_clock;

  pwe_clock_gate u_state_word_gate (
    .clk     (clk),
    .en      (stage_build | rst),
    .test_en (test_en),
    .gclk    (state_word_clock)
  );

  always_ff @(posedge state_word_clock) begin
    if (rst) begin
      state_wdata <= 128'h0000_0000_0000_0000_0000_0000_0001_0000;
    end else begin
      state_wdata <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      static_write_now <= 1'b0;
      state_write_now <= 1'b0;
      ctx_ack <= 1'b0;
      ctx_err <= 1'b0;
      events <= '0;
    end else begin
      static_write_now <= stage_build & dec_static_write;
      state_write_now <= stage_build & dec_state_write;
      ctx_ack <= stage_build & dec_ack;
      ctx_err <= stage_build & dec_err;
      events <= dec_events;
      if (stage_build) begin
        events[EV_CRC_ERROR] <= dec_sdu_end & ~crc_good;
        events[EV_LENGTH_ERROR] <= dec_sdu_end & crc_good & ~length_good;
      end
    end
  end

  // READ DATA
  // Registered for the wire to the control unit, valid in the acknowledge cycle.
  logic read_clock;

  pwe_clock_gate u_read_gate (
    .clk     (clk),
    .en      (stage_build & dec_ack & ~op_write),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    ctx_rdata <= op_table ? run : cfg;
  end

  // PARKED DESCRIPTOR
  // A closing operation always completes. Its descriptor waits here, and is offered
  // only once the packet's last rows and link have been granted.
  logic desc_clock;

  pwe_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (stage_build & dec_push),
    .test_en (test_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_data <= desc_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_full <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (stage_build && dec_push) begin
        desc_full <= 1'b1;
      end else if (desc_valid && desc_ready) begin
        desc_full <= 1'b0;
      end
      desc_valid <= desc_full & ~write_busy & ~(desc_valid & desc_ready);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      one_operation: assert (3'(stage_read) + 3'(stage_fetch) + 3'(stage_decide) + 3'(stage_build) + 3'(stage_write) <= 3'd1);
      parked_not_overwritten: assert (!(stage_build && dec_push) || !desc_full);
      valid_only_when_parked: assert (!desc_valid || desc_full);
      cell_for_this_engine: assert (!(disp_valid && disp_beat == 2'd0) || engine_of(disp_vc, ENGINE_BITS) == 3'(INDEX));
      access_for_this_engine: assert (!ctx_req || engine_of(ctx_vc, ENGINE_BITS) == 3'(INDEX));
      slot_held_until_take: assert (!slot_take || (slot_avail && slot_next == write_slot));
      closed_state_empty: assert (!stage_decide || run.open || run.cells == 8'd0);
    end
  end

endmodule
