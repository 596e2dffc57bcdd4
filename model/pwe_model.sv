// Reference model of the interworking engine: expected packets, sequence numbers and counters.
package pwe_model_pkg;

  import pwe_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [31:0] ID_REVISION = 32'h5057_0101;
  localparam int COUNT_LIMIT = 28;        // largest cell_count a commit may write
  localparam int SDU_LIMIT = 192;         // largest sdu_max a commit may write

  localparam int ITEM_CELL = 0;
  localparam int ITEM_CLOSE = 1;
  localparam int ITEM_SDU = 2;

  // AAL5 CRC-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned data);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, const ref byte_queue_t data,
                                             input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      crc = crc32_byte(crc, data[index]);
    end
    return crc;
  endfunction

  // CPCS-PDU of an SDU: pad, UU, CPI, length and the complemented CRC
  function automatic byte_queue_t aal5_pdu(byte_queue_t sdu, int length_field, bit corrupt_crc);
    byte_queue_t pdu;
    logic [31:0] crc;
    int total;
    pdu = sdu;
    total = ((sdu.size() + 8 + 47) / 48) * 48;
    while (pdu.size() < total - 8) begin
      pdu.push_back(8'h00);
    end
    pdu.push_back(8'h00);
    pdu.push_back(8'h00);
    pdu.push_back(length_field[15:8]);
    pdu.push_back(length_field[7:0]);
    crc = ~crc32_bytes(32'hFFFF_FFFF, pdu, 0, pdu.size());
    if (corrupt_crc) begin
      crc[5] = ~crc[5];
    end
    pdu.push_back(crc[31:24]);
    pdu.push_back(crc[23:16]);
    pdu.push_back(crc[15:8]);
    pdu.push_back(crc[7:0]);
    return pdu;
  endfunction

  // One item of a VC's expected stream: a stored cell, a commit close or a whole SDU
  class pwe_item;
    int kind;
    byte unsigned data[$];          // stored cell bytes, or the SDU
    bit clp;                        // CLP of the cell, or of any cell of the SDU
    bit efci;                       // EFCI of the cell, or of the SDU's last cell
    static_cfg_t cfg;               // configuration the item was stored or closed under
    longint cycle;                  // arrival of the cell, or of the SDU's first cell
    int tick;                       // time base period in cycles at arrival
  endclass

  class pwe_vc_state;
    static_cfg_t cfg;
    int seq;
    pwe_item stream[$];
    int open_cells;
    bit refusals;                   // refused cells or SDUs may be missing from the output

    // SDU REASSEMBLY
    byte unsigned pdu[$];
    int sdu_cells;
    bit sdu_clp;
    bit sdu_efci;
    bit discarding;
    longint sdu_first_cycle;

    function new();
      cfg = '0;
      seq = 1;
      open_cells = 0;
      refusals = 0;
      sdu_cells = 0;
      sdu_clp = 0;
      sdu_efci = 0;
      discarding = 0;
    endfunction

    function void clear_sdu();
      pdu.delete();
      sdu_cells = 0;
      sdu_clp = 0;
      sdu_efci = 0;
    endfunction
  endclass

  class pwe_model;
    pwe_vc_state vcs[VCS];
    int vc_of_label[int];           // PW label to VC
    longint unsigned counts[EVENTS];
    int tick_cycles;
    int clp1_limit;

    // REFUSALS SEEN WHILE MATCHING
    int refused_cells;
    int refused_clp1_cells;
    int refused_sdus;
    int packets_matched;
    int timer_closes;
    int commit_closes;

    // INTAKE FRAMING
    int beat_index;
    logic [127:0] beats[4];

    function new();
      for (int vc = 0; vc < VCS; vc++) begin
        vcs[vc] = new();
      end
      core_reset();
    endfunction

    // Reset of the core: tables cleared, counters and thresholds back to reset values
    function void core_reset();
      for (int vc = 0; vc < VCS; vc++) begin
        if (vcs[vc].stream.size() != 0 || vcs[vc].cfg != '0 || vcs[vc].seq != 1 ||
            vcs[vc].sdu_cells != 0 || vcs[vc].discarding) begin
          vcs[vc] = new();
        end
      end
      vc_of_label.delete();
      foreach (counts[event_index]) begin
        counts[event_index] = 0;
      end
      tick_cycles = 1475;
      clp1_limit = 0;
      beat_index = 0;
      clear_refusals();
    endfunction

    function void clear_refusals();
      refused_cells = 0;
      refused_clp1_cells = 0;
      refused_sdus = 0;
      packets_matched = 0;
      timer_closes = 0;
      commit_closes = 0;
    endfunction

    function void count(event_t event_index);
      if (counts[event_index] != 64'hFFFF_FFFF) begin
        counts[event_index]++;
      end
    endfunction

    function void set_tick(int value);
      tick_cycles = value + 1;
    endfunction

    function void set_clp1_limit(int value);
      clp1_limit = value;
    endfunction

    function void clear_counter(int event_index);
      counts[event_index] = 0;
    endfunction

    function void allow_refusals(int vc, bit on);
      vcs[vc].refusals = on;
    endfunction

    // A CLP1 cell is refused for certain only while the limit is above every free count
    function bit clp1_refused(bit clp);
      return clp && clp1_limit > SLOTS;
    endfunction

    // CONFIGURATION
    function bit closing_change(static_cfg_t old_cfg, static_cfg_t new_cfg);
      return old_cfg.mode != new_cfg.mode ||
             old_cfg.tunnel_label != new_cfg.tunnel_label ||
             old_cfg.tunnel_ttl != new_cfg.tunnel_ttl ||
             old_cfg.pw_label != new_cfg.pw_label ||
             old_cfg.pw_ttl != new_cfg.pw_ttl ||
             old_cfg.cell_count != new_cfg.cell_count ||
             old_cfg.sdu_max != new_cfg.sdu_max;
    endfunction

    // Range check of the written word 3, for the fields that its mode uses
    function bit commit_refused(static_cfg_t cfg);
      case (cfg.mode)
        MODE_N_TO_ONE, MODE_ONE_TO_ONE: return cfg.cell_count < 1 || cfg.cell_count > COUNT_LIMIT;
        MODE_SDU: return cfg.sdu_max < 1 || cfg.sdu_max > SDU_LIMIT;
        default: return 0;
      endcase
    endfunction

    function void commit(int vc, static_cfg_t new_cfg, longint cycle);
      pwe_vc_state state;
      static_cfg_t old_cfg;
      if (commit_refused(new_cfg)) begin
        return;
      end
      state = vcs[vc];
      old_cfg = state.cfg;
      if (closing_change(old_cfg, new_cfg)) begin
        if ((old_cfg.mode == MODE_N_TO_ONE || old_cfg.mode == MODE_ONE_TO_ONE) &&
            state.open_cells > 0) begin
          pwe_item item;
          item = new();
          item.kind = ITEM_CLOSE;
          item.cfg = old_cfg;
          item.cycle = cycle;
          state.stream.push_back(item);
          commit_closes++;
        end
        if (old_cfg.mode == MODE_SDU && (state.sdu_cells > 0 || state.discarding)) begin
          if (state.sdu_cells > 0) begin
            count(EV_SDU_DISCARD);
          end
        end
        state.open_cells = 0;
        state.clear_sdu();
        state.discarding = 0;
      end
      state.cfg = new_cfg;
      if (new_cfg.mode != MODE_OFF) begin
        vc_of_label[int'(new_cfg.pw_label)] = vc;
      end
    endfunction

    function void set_seq(int vc, int value);
      vcs[vc].seq = value;
    endfunction

    // An open SDU that the bench has seen time out
    function void sdu_timeout(int vc);
      count(EV_TIMEOUT);
      vcs[vc].clear_sdu();
    endfunction

    // INTAKE
    // Called for every beat taken from the cell bus
    function void beat(bit sop, logic [127:0] data, longint cycle);
      if (sop) begin
        if (beat_index != 0) begin
          count(EV_MISFRAMED);
        end
        beats[0] = data;
        beat_index = 1;
      end else if (beat_index == 0) begin
        count(EV_MISFRAMED);
      end else begin
        beats[beat_index] = data;
        beat_index++;
        if (beat_index == 4) begin
          beat_index = 0;
          whole_cell(cycle);
        end
      end
    endfunction

    function void whole_cell(longint cycle);
      logic [127:0] tag;
      byte unsigned payload[$];
      tag = beats[0];
      if (tag[127:123] != 0 || tag[111:110] != 0 || tag[103:32] != 0) begin
        count(EV_BAD_TAG);
        return;
      end
      count(EV_CELL_IN);
      for (int beat_number = 1; beat_number < 4; beat_number++) begin
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          payload.push_back(beats[beat_number][127 - 8 * byte_index -: 8]);
        end
      end
      take_cell(int'(tag[122:112]), tag[31:0], payload, cycle);
    endfunction

    // ENGINE
    function void take_cell(int vc, logic [31:0] header, byte_queue_t payload, longint cycle);
      pwe_vc_state state;
      state = vcs[vc];
      case (state.cfg.mode)
        MODE_OFF: begin
          count(EV_VC_OFF);
        end
        MODE_N_TO_ONE, MODE_ONE_TO_ONE: begin
          pwe_item item;
          if (clp1_refused(header[0])) begin
            count(EV_CLP1_DROP);
            return;
          end
          item = new();
          item.kind = ITEM_CELL;
          item.clp = header[0];
          item.efci = header[2];
          item.cfg = state.cfg;
          item.cycle = cycle;
          item.tick = tick_cycles;
          if (state.cfg.mode == MODE_N_TO_ONE) begin
            logic [31:0] rewritten;
            rewritten = {state.cfg.vpi_vci, header[3:0]};
            item.data.push_back(rewritten[31:24]);
            item.data.push_back(rewritten[23:16]);
            item.data.push_back(rewritten[15:8]);
            item.data.push_back(rewritten[7:0]);
          end else begin
            item.data.push_back({4'b0000, header[3:0]});
          end
          foreach (payload[index]) begin
            item.data.push_back(payload[index]);
          end
          state.stream.push_back(item);
          state.open_cells++;
          if (state.open_cells >= state.cfg.cell_count) begin
            state.open_cells = 0;
          end
        end
        MODE_SDU: begin
          sdu_cell(state, header, payload, cycle);
        end
      endcase
    endfunction

    function void sdu_cell(pwe_vc_state state, logic [31:0] header, byte_queue_t payload,
                           longint cycle);
      bit last;
      last = header[1];
      if (header[3]) begin
        count(EV_OAM_DROP);
        return;
      end
      if (state.discarding) begin
        if (last) begin
          state.discarding = 0;
        end
        return;
      end
      if (state.sdu_cells + 1 > state.cfg.sdu_max) begin
        count(EV_OVERSIZE);
        state.clear_sdu();
        state.discarding = !last;
        return;
      end
      if (clp1_refused(header[0])) begin
        count(EV_CLP1_DROP);
        count(EV_SDU_DISCARD);
        state.clear_sdu();
        state.discarding = !last;
        return;
      end
      if (state.sdu_cells == 0) begin
        state.sdu_first_cycle = cycle;
      end
      foreach (payload[index]) begin
        state.pdu.push_back(payload[index]);
      end
      state.sdu_cells++;
      state.sdu_clp |= header[0];
      state.sdu_efci = header[2];
      if (last) begin
        logic [31:0] crc;
        int length;
        int size;
        size = state.pdu.size();
        crc = crc32_bytes(32'hFFFF_FFFF, state.pdu, 0, size);
        length = {state.pdu[size - 6], state.pdu[size - 5]};
        if (crc != CRC_RESIDUE) begin
          count(EV_CRC_ERROR);
        end else if (length < 1 || state.sdu_cells != (length + 8 + 47) / 48) begin
          count(EV_LENGTH_ERROR);
        end else begin
          pwe_item item;
          item = new();
          item.kind = ITEM_SDU;
          for (int index = 0; index < length; index++) begin
            item.data.push_back(state.pdu[index]);
          end
          item.clp = state.sdu_clp;
          item.efci = state.sdu_efci;
          item.cfg = state.cfg;
          item.cycle = state.sdu_first_cycle;
          item.tick = tick_cycles;
          state.stream.push_back(item);
        end
        state.clear_sdu();
      end
    endfunction

    // EXPECTED PACKET
    function byte_queue_t packet_head(static_cfg_t cfg, bit clp, logic [3:0] flags,
                                      int payload_bytes, int seq);
      byte_queue_t head;
      logic [2:0] tc;
      logic [31:0] tunnel_entry;
      logic [31:0] pw_entry;
      logic [31:0] control_word;
      logic [5:0] length;
      tc = clp ? cfg.tc_clp1 : cfg.tc_clp0;
      tunnel_entry = {cfg.tunnel_label, tc, 1'b0, cfg.tunnel_ttl};
      pw_entry = {cfg.pw_label, tc, 1'b1, cfg.pw_ttl};
      length = (payload_bytes + 4 < 64) ? 6'(payload_bytes + 4) : 6'd0;
      control_word = {4'b0000, flags, 2'b00, length, 16'(seq)};
      for (int index = 3; index >= 0; index--) begin
        head.push_back(tunnel_entry[8 * index +: 8]);
      end
      for (int index = 3; index >= 0; index--) begin
        head.push_back(pw_entry[8 * index +: 8]);
      end
      for (int index = 3; index >= 0; index--) begin
        head.push_back(control_word[8 * index +: 8]);
      end
      return head;
    endfunction

    function bit same_bytes(const ref byte_queue_t seen, input int offset, const ref byte_queue_t want);
      if (offset + want.size() > seen.size()) begin
        return 0;
      end
      foreach (want[index]) begin
        if (seen[offset + index] != want[index]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function string compare(const ref byte_queue_t seen, const ref byte_queue_t want, input int vc);
      if (seen.size() != want.size()) begin
        return $sformatf("VC %0d packet of %0d bytes, expected %0d", vc, seen.size(), want.size());
      end
      foreach (want[index]) begin
        if (seen[index] != want[index]) begin
          return $sformatf("VC %0d byte %0d is %02x, expected %02x", vc, index, seen[index], want[index]);
        end
      end
      return "";
    endfunction

    function int next_seq(int seq);
      return (seq == 65535) ? 1 : seq + 1;
    endfunction

    // Checks one packet seen on the packet bus against the VC that its PW label names.
    // Returns an empty string when it is the next packet the VC may send.
    function string check_packet(byte_queue_t seen, longint cycle);
      int vc;
      logic [19:0] pw_label;
      pwe_vc_state state;
      string message;
      if (seen.size() < 13) begin
        return $sformatf("packet of %0d bytes", seen.size());
      end
      pw_label = {seen[4], seen[5], seen[6][7:4]};
      if (!vc_of_label.exists(int'(pw_label))) begin
        return $sformatf("packet with unknown PW label %05x", pw_label);
      end
      vc = vc_of_label[int'(pw_label)];
      state = vcs[vc];
      while (state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE) begin
        void'(state.stream.pop_front());
      end
      if (state.stream.size() == 0) begin
        return $sformatf("VC %0d sent a packet that was not expected (seq %0d)", vc,
                         {seen[10], seen[11]});
      end
      if (state.stream[0].kind == ITEM_SDU) begin
        message = check_sdu_packet(vc, seen);
      end else begin
        message = check_cell_packet(vc, seen, cycle);
      end
      state.seq = next_seq(state.seq);
      packets_matched++;
      count(EV_PACKET_OUT);
      return message;
    endfunction

    function string check_sdu_packet(int vc, byte_queue_t seen);
      pwe_vc_state state;
      pwe_item item;
      byte_queue_t want;
      state = vcs[vc];
      // Skip SDUs that lost a cell, where refusals are expected
      while (state.refusals && state.stream.size() > 1 && state.stream[0].kind == ITEM_SDU &&
             !same_bytes(seen, 12, state.stream[0].data)) begin
        void'(state.stream.pop_front());
        refused_sdus++;
      end
      item = state.stream.pop_front();
      want = packet_head(item.cfg, item.clp, {1'b0, item.efci, item.clp, 1'b0}, item.data.size(),
                         state.seq);
      foreach (item.data[index]) begin
        want.push_back(item.data[index]);
      end
      return compare(seen, want, vc);
    endfunction

    function string check_cell_packet(int vc, byte_queue_t seen, longint cycle);
      pwe_vc_state state;
      pwe_item cells[$];
      pwe_item item;
      byte_queue_t want;
      byte_queue_t cell_bytes;
      static_cfg_t cfg;
      int per_cell;
      int cell_total;
      bit clp;
      bit closed_by_commit;
      state = vcs[vc];
      cfg = state.stream[0].cfg;
      per_cell = (cfg.mode == MODE_N_TO_ONE) ? BYTES_N_TO_ONE : BYTES_ONE_TO_ONE;
      if ((seen.size() - 12) % per_cell != 0) begin
        return $sformatf("VC %0d packet of %0d bytes is not a whole number of %0d-byte cells",
                         vc, seen.size(), per_cell);
      end
      cell_total = (seen.size() - 12) / per_cell;

      // Take the cells, skipping refused ones where refusals are expected
      for (int cell_number = 0; cell_number < cell_total; cell_number++) begin
        cell_bytes.delete();
        for (int index = 0; index < per_cell; index++) begin
          cell_bytes.push_back(seen[12 + per_cell * cell_number + index]);
        end
        while (state.refusals && state.stream.size() > 1 && state.stream[0].kind == ITEM_CELL &&
               !same_bytes(cell_bytes, 0, state.stream[0].data)) begin
          item = state.stream.pop_front();
          refused_cells++;
          refused_clp1_cells += item.clp;
        end
        if (state.stream.size() == 0 || state.stream[0].kind != ITEM_CELL) begin
          return $sformatf("VC %0d packet of %0d cells, only %0d expected", vc, cell_total,
                           cell_number);
        end
        cells.push_back(state.stream.pop_front());
      end

      // Packet boundary
      closed_by_commit = state.stream.size() > 0 && state.stream[0].kind == ITEM_CLOSE;
      if (closed_by_commit) begin
        item = state.stream.pop_front();
        cfg = item.cfg;
      end else begin
        cfg = cells[$].cfg;
      end
      if (cell_total > cfg.cell_count) begin
        return $sformatf("VC %0d packet of %0d cells, cell count %0d", vc, cell_total, cfg.cell_count);
      end
      if (cell_total < cfg.cell_count && !closed_by_commit) begin
        longint earliest;
        if (cfg.timer == 0) begin
          return $sformatf("VC %0d packet closed after %0d of %0d cells with no timer", vc,
                           cell_total, cfg.cell_count);
        end
        earliest = cells[0].cycle + longint'(cfg.timer - 1) * cells[0].tick;
        if (cycle < earliest) begin
          return $sformatf("VC %0d packet of %0d cells closed at cycle %0d, timer allows %0d", vc,
                           cell_total, cycle, earliest);
        end
        timer_closes++;
      end

      // Cells after this packet start the next one
      state.open_cells = 0;
      foreach (state.stream[index]) begin
        if (state.stream[index].kind == ITEM_CLOSE) begin
          state.open_cells = 0;
        end else begin
          state.open_cells++;
        end
      end
      if (state.cfg.cell_count != 0) begin
        state.open_cells = state.open_cells % state.cfg.cell_count;
      end

      clp = 0;
      foreach (cells[index]) begin
        clp |= cells[index].clp;
      end
      want = packet_head(cfg, clp, 4'b0000, per_cell * cell_total, state.seq);
      foreach (cells[index]) begin
        foreach (cells[index].data[byte_index]) begin
          want.push_back(cells[index].data[byte_index]);
        end
      end
      return compare(seen, want, vc);
    endfunction

    // STATUS
    // Packets that must still come out: whole packets and SDUs not yet seen
    function int due_packets();
      int due;
      due = 0;
      foreach (vcs[vc]) begin
        int open;
        open = 0;
        if (vcs[vc].refusals || vcs[vc].stream.size() == 0) begin
          continue;
        end
        foreach (vcs[vc].stream[index]) begin
          pwe_item item;
          item = vcs[vc].stream[index];
          case (item.kind)
            ITEM_CELL: begin
              open++;
              if (open >= item.cfg.cell_count) begin
                due++;
                open = 0;
              end
            end
            ITEM_CLOSE: begin
              if (open > 0) begin
                due++;
              end
              open = 0;
            end
            default: begin
              due++;
            end
          endcase
        end
      end
      return due;
    endfunction

    // Cells of open packets and SDUs, which hold slots at idle
    function int held_slots();
      int held;
      held = 0;
      foreach (vcs[vc]) begin
        if (vcs[vc].cfg.mode == MODE_N_TO_ONE || vcs[vc].cfg.mode == MODE_ONE_TO_ONE) begin
          held += vcs[vc].open_cells;
        end else if (vcs[vc].cfg.mode == MODE_SDU) begin
          held += vcs[vc].sdu_cells;
        end
      end
      return held;
    endfunction

    function int open_cells(int vc);
      return vcs[vc].open_cells;
    endfunction

    // At idle, where refusals were expected: what is left of a one-cell-packet VC or an SDU VC
    // was refused.
    function void settle_refusals();
      foreach (vcs[vc]) begin
        pwe_vc_state state;
        state = vcs[vc];
        if (state.refusals) begin
          while (state.stream.size() > 0 &&
                 (state.stream[0].kind == ITEM_SDU ||
                  (state.stream[0].kind == ITEM_CELL && state.stream[0].cfg.cell_count == 1))) begin
            pwe_item item;
            item = state.stream.pop_front();
            if (item.kind == ITEM_SDU) begin
              refused_sdus++;
            end else begin
              refused_cells++;
              refused_clp1_cells += item.clp;
            end
          end
          state.open_cells = 0;
          foreach (state.stream[index]) begin
            state.open_cells += (state.stream[index].kind == ITEM_CELL);
          end
        end
      end
    endfunction

    // Expected packets still missing, one line each for the first few VCs
    function string missing();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (vcs[vc]) begin
        int open;
        open = 0;
        foreach (vcs[vc].stream[index]) begin
          if (vcs[vc].stream[index].kind == ITEM_CELL) begin
            open++;
          end
        end
        if (vcs[vc].stream.size() > 0 && shown < 8 &&
            (vcs[vc].stream.size() != open || open >= vcs[vc].stream[0].cfg.cell_count)) begin
          text = {text, $sformatf(" VC %0d: %0d items, next seq %0d;", vc, vcs[vc].stream.size(),
                                  vcs[vc].seq)};
          shown++;
        end
      end
      return text;
    endfunction

    // Counter check: exact, except refusals, which must match the cells and SDUs skipped
    function string check_counters(logic [31:0] seen[EVENTS]);
      string text;
      longint unsigned want[EVENTS];
      text = "";
      want = counts;
      want[EV_NO_BUFFER] += refused_cells + refused_sdus;
      want[EV_SDU_DISCARD] += refused_sdus;
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        if (event_index == EV_NO_BUFFER || event_index == EV_CLP1_DROP) begin
          continue;
        end
        if (seen[event_index] != want[event_index]) begin
          text = {text, $sformatf(" counter %0d is %0d, expected %0d;", event_index,
                                  seen[event_index], want[event_index])};
        end
      end
      if (seen[EV_NO_BUFFER] + seen[EV_CLP1_DROP] !=
          want[EV_NO_BUFFER] + want[EV_CLP1_DROP]) begin
        text = {text, $sformatf(" refusals %0d + %0d, expected %0d in all;", seen[EV_NO_BUFFER],
                                seen[EV_CLP1_DROP], want[EV_NO_BUFFER] + want[EV_CLP1_DROP])};
      end
      if (seen[EV_CLP1_DROP] < counts[EV_CLP1_DROP] ||
          seen[EV_CLP1_DROP] > counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus) begin
        text = {text, $sformatf(" CLP1 drops %0d, expected %0d to %0d;", seen[EV_CLP1_DROP],
                                counts[EV_CLP1_DROP],
                                counts[EV_CLP1_DROP] + refused_clp1_cells + refused_sdus)};
      end
      return text;
    endfunction

  endclass

endpackage
