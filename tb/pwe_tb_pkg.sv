// Control accesses, cell stimulus and error count shared by the testbench's modules.
package pwe_tb_pkg;

  import pwe_pkg::*;
  import pwe_model_pkg::*;

  typedef logic [511:0] cell_bits_t;
  typedef cell_bits_t cell_queue_t[$];

  // The design's engine count, which the bench cannot read from the design.
  localparam int ENGINES = 8;
  localparam int ENGINE_BITS = $clog2(ENGINES);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int ANY = -1;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_COMMIT = 1;
  localparam int ACTION_TICK = 2;
  localparam int ACTION_CLP1 = 3;
  localparam int ACTION_SEQ = 4;
  localparam int ACTION_CLEAR = 5;

  // One AHB access with what its answer must be
  typedef struct {
    int          id;
    bit          sel;
    bit          write;
    logic [17:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          resp;                  // expected answer, or ANY
    logic [31:0] data;                  // expected read data
    logic [31:0] mask;                  // read bits to compare
    string       what;
    int          action;                // model update on OKAY
    int          vc;
    static_cfg_t cfg;
  } op_t;

  // ERRORS
  class pwe_errors;
    int count;
    longint cycle;

    function void fail(string text);
      count++;
      $display("ERROR %s (cycle %0d, %0.3f ns)", text, cycle, $realtime);
    endfunction
  endclass

  // CONTROL PORT ACCESSES
  // Tests post accesses here; the AHB master takes them in order and reports each end.
  class pwe_control;
    op_t         queue[$];
    op_t         open_ops[int];
    int          resp_of[int];
    logic [31:0] value_of[int];
    int          next_id;
    pwe_model    model;
    pwe_errors   errors;

    function new(pwe_model model, pwe_errors errors);
      this.model = model;
      this.errors = errors;
      next_id = 1;
    endfunction

    function int post(bit write, logic [17:0] addr, logic [31:0] data, int resp,
                      logic [31:0] mask, string what, logic [2:0] size = 3'b010,
                      logic [1:0] trans = 2'b10);
      op_t op;
      // Static words 0 to 2 have four reserved bits, which software writes as zero
      if (write && addr >= TABLE_STATIC && addr < TABLE_STATE && addr[3:2] != 2'd3 &&
          data[3:0] != 4'd0) begin
        errors.fail($sformatf("%s writes reserved bits %h of static word %0d", what, data[3:0],
                              addr[3:2]));
      end
      op.id = next_id++;
      op.sel = 1;
      op.write = write;
      op.addr = addr;
      op.wdata = data;
      op.size = size;
      op.trans = trans;
      op.resp = resp;
      op.data = data;
      op.mask = write ? 32'h0 : mask;
      op.what = what;
      op.action = ACTION_NONE;
      op.vc = 0;
      op.cfg = '0;
      queue.push_back(op);
      return op.id;
    endfunction

    function int read(logic [17:0] addr, logic [31:0] want, string what);
      return post(0, addr, want, RESP_OKAY, 32'hFFFF_FFFF, what);
    endfunction

    // A read whose value the test takes later from value_of
    function int fetch(logic [17:0] addr, string what);
      return post(0, addr, 0, RESP_OKAY, 32'h0, what);
    endfunction

    function int write(logic [17:0] addr, logic [31:0] data, int resp, string what);
      return post(1, addr, data, resp, 32'h0, what);
    endfunction

    function void set_action(int id, int action, int vc, static_cfg_t cfg);
      queue[$].action = action;
      queue[$].vc = vc;
      queue[$].cfg = cfg;
    endfunction

    // Posts the four static words, the last of which commits
    function int commit(int vc, static_cfg_t cfg, int resp);
      logic [127:0] word;
      int id;
      word = cfg;
      for (int index = 0; index < 3; index++) begin
        void'(write(TABLE_STATIC + 18'(16 * vc + 4 * index), word[127 - 32 * index -: 32], 0,
                    "staging write"));
      end
      id = write(TABLE_STATIC + 18'(16 * vc + 12), word[31:0], resp,
                 $sformatf("commit to VC %0d", vc));
      set_action(id, ACTION_COMMIT, vc, cfg);
      return id;
    endfunction

    // A commit out of range for its mode is refused and changes nothing
    function void configure(int vc, static_cfg_t cfg);
      void'(commit(vc, cfg, model.commit_refused(cfg) ? RESP_ERROR : RESP_OKAY));
    endfunction

    function void set_tick(int value);
      set_action(write(REG_TICK, value, RESP_OKAY, "TICK write"), ACTION_TICK, 0, 128'(value));
    endfunction

    function void set_clp1_limit(int value);
      set_action(write(REG_CLP1_LIMIT, value, RESP_OKAY, "CLP1_LIMIT write"), ACTION_CLP1, 0,
                 128'(value));
    endfunction

    function void set_seq(int vc, int value);
      set_action(write(TABLE_STATE + 18'(16 * vc + 12), {16'(value), 16'h0}, RESP_OKAY,
                       "seq write"), ACTION_SEQ, vc, 128'(value));
    endfunction

    function void clear_counter(int event_index);
      set_action(write(REG_COUNTERS + 18'(4 * event_index), 32'h5A5A, RESP_OKAY, "counter clear"),
                 ACTION_CLEAR, event_index, '0);
    endfunction

    function bit pending();
      return queue.size() > 0 || open_ops.size() > 0;
    endfunction

    // The master takes the next access for its address phase
    function bit take(output op_t op);
      if (queue.size() == 0) begin
        return 0;
      end
      op = queue.pop_front();
      open_ops[op.id] = op;
      return 1;
    endfunction

    // Each access ends here, checked against what was posted
    function void done(int id, int resp, logic [31:0] data, longint cycle);
      op_t want;
      resp_of[id] = resp;
      value_of[id] = data;
      if (!open_ops.exists(id)) begin
        return;
      end
      want = open_ops[id];
      open_ops.delete(id);
      if (want.resp != ANY && resp != want.resp) begin
        errors.fail($sformatf("%s (%05x) answered %0d, expected %0d", want.what, want.addr, resp,
                              want.resp));
        return;
      end
      if (resp == RESP_OKAY && ((data ^ want.data) & want.mask) != 0) begin
        errors.fail($sformatf("%s (%05x) reads %08x, expected %08x", want.what, want.addr, data,
                              want.data));
      end
      if (resp == RESP_OKAY) begin
        case (want.action)
          ACTION_COMMIT: model.commit(want.vc, want.cfg, cycle);
          ACTION_TICK: model.set_tick(int'(want.cfg[15:0]));
          ACTION_CLP1: model.set_clp1_limit(int'(want.cfg[11:0]));
          ACTION_SEQ: model.set_seq(want.vc, int'(want.cfg[15:0]));
          ACTION_CLEAR: model.clear_counter(want.vc);
          default: ;
        endcase
      end
    endfunction
  endclass

  // CELLS
  class pwe_stimulus;
    typedef struct {
      bit           sop;
      logic [127:0] data;
      int           gap;                // idle cycles before the beat is offered
    } beat_t;

    beat_t beats[$];
    int    serial;
    int    generation[VCS];

    function new();
      serial = 0;
    endfunction

    function static_cfg_t make_cfg(int vc, logic [1:0] mode, int cells, int sdu_max, int timer);
      static_cfg_t cfg;
      generation[vc]++;
      cfg = '0;
      cfg.mode = mode;
      cfg.tunnel_label = 20'($urandom);
      cfg.tunnel_ttl = 8'($urandom);
      cfg.pw_label = {9'(generation[vc]), 11'(vc)};
      cfg.pw_ttl = 8'($urandom);
      cfg.vpi_vci = 28'($urandom);
      cfg.tc_clp0 = 3'($urandom);
      cfg.tc_clp1 = 3'($urandom);
      cfg.cell_count = 5'(cells);
      cfg.sdu_max = 8'(sdu_max);
      cfg.timer = 11'(timer);
      return cfg;
    endfunction

    function void push(bit sop, logic [127:0] data, int gap);
      beat_t beat;
      beat.sop = sop;
      beat.data = data;
      beat.gap = gap;
      beats.push_back(beat);
    endfunction

    // Payload bytes unique to the cell: VC, serial number, then a pattern from the serial
    function byte_queue_t cell_payload(int vc);
      byte_queue_t payload;
      logic [31:0] pattern;
      serial++;
      payload.push_back(8'(vc >> 8));
      payload.push_back(8'(vc));
      payload.push_back(8'(serial >> 24));
      payload.push_back(8'(serial >> 16));
      payload.push_back(8'(serial >> 8));
      payload.push_back(8'(serial));
      pattern = serial * 32'h9E37_79B9;
      while (payload.size() < 48) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        payload.push_back(pattern[7:0] ^ 8'(payload.size()));
      end
      return payload;
    endfunction

    // A cell as its four beats, tag beat first
    function cell_bits_t make_raw(logic [127:0] tag, byte_queue_t payload);
      cell_bits_t cell_beats;
      cell_beats[511:384] = tag;
      for (int index = 0; index < 48; index++) begin
        cell_beats[383 - 8 * index -: 8] = payload[index];
      end
      return cell_beats;
    endfunction

    function void send(cell_bits_t cell_beats, int gap);
      push(1'b1, cell_beats[511:384], gap);
      for (int beat_number = 1; beat_number < 4; beat_number++) begin
        push(1'b0, cell_beats[511 - 128 * beat_number -: 128], 0);
      end
    endfunction

    function logic [127:0] cell_tag(int vc, logic [31:0] header);
      return {5'b0, 11'(vc), 2'b0, 6'(vc >> 5), 72'h0, header};
    endfunction

    // One cell of a cell-mode VC; the header has random VPI/VCI and the given PTI and CLP
    function cell_bits_t make_cell(int vc, logic [2:0] pti, bit clp);
      logic [31:0] header;
      header = {28'($urandom), pti, clp};
      return make_raw(cell_tag(vc, header), cell_payload(vc));
    endfunction

    function void send_cell(int vc, logic [2:0] pti, bit clp, int gap);
      send(make_cell(vc, pti, clp), gap);
    endfunction

    // An SDU as user cells; length_field, crc and clp_mask let the test break it
    function cell_queue_t make_sdu(int vc, int length, int length_field, bit corrupt_crc,
                                   bit efci, logic [255:0] clp_mask);
      byte_queue_t sdu;
      byte_queue_t pdu;
      byte_queue_t payload;
      cell_queue_t cells;
      int cell_total;
      serial++;
      for (int index = 0; index < length; index++) begin
        sdu.push_back(8'(index * 7 + serial + (index >> 8)));
      end
      if (length >= 4) begin
        sdu[0] = 8'(vc >> 8);
        sdu[1] = 8'(vc);
        sdu[2] = 8'(serial >> 8);
        sdu[3] = 8'(serial);
      end
      pdu = aal5_pdu(sdu, length_field, corrupt_crc);
      cell_total = pdu.size() / 48;
      for (int cell_number = 0; cell_number < cell_total; cell_number++) begin
        logic [31:0] header;
        bit last;
        last = cell_number == cell_total - 1;
        payload.delete();
        for (int index = 0; index < 48; index++) begin
          payload.push_back(pdu[48 * cell_number + index]);
        end
        header = {28'($urandom), 1'b0, last ? efci : 1'($urandom), last,
                  cell_number < 256 ? clp_mask[cell_number] : 1'b0};
        cells.push_back(make_raw(cell_tag(vc, header), payload));
      end
      return cells;
    endfunction

    function void send_sdu(int vc, int length, int length_field, bit corrupt_crc, bit efci,
                           logic [255:0] clp_mask, int gap);
      cell_queue_t cells;
      cells = make_sdu(vc, length, length_field, corrupt_crc, efci, clp_mask);
      foreach (cells[index]) begin
        send(cells[index], index == 0 ? gap : 0);
      end
    endfunction
  endclass

  // Shared by the bench's modules
  pwe_errors   errors;
  pwe_control  control;
  pwe_stimulus stimulus;

endpackage
