// Receive register of an engine: takes one cell from dispatch and folds its payload CRC.
module pwe_engine_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         init_done,

  // DISPATCH
  input  logic         disp_valid,
  input  logic [1:0]   disp_beat,
  input  logic [127:0] disp_data,
  input  logic [10:0]  disp_vc,
  output logic         room,

  // CELL TO THE CONTEXT PIPELINE
  input  logic         take,
  output logic         ready,
  output logic [10:0]  vc,
  output logic [3:0]   header,          // PTI and CLP
  output logic [383:0] payload,
  output logic [31:0]  remainder,       // CRC register after the payload, from zero
  output logic [12:0]  pdu_blocks,      // ceil((L + 8) / 16) for trailer length L
  output logic [5:0]   cw_length,       // L + 4 when below 64, else 0
  output logic         length_nonzero
);

  logic [3:0]   beat_take;
  logic         full;
  logic         full_next;
  logic         fold;
  logic         fold_first;
  logic         fold_last;
  logic [127:0] beat1;
  logic [127:0] beat2;
  logic [127:0] last_beat;
  logic [31:0]  fold_start;
  logic [31:0]  fold_result;
  logic [15:0]  length;
  logic [12:0]  length_blocks;
  logic         beat1_clock;
  logic         beat2_clock;
  logic         last_clock;

  // BEAT CAPTURE
  for (genvar beat = 0; beat < 4; beat++) begin : g_take
    assign beat_take[beat] = disp_valid & (disp_beat == 2'(beat));
  end

  always_ff @(posedge clk) begin
    if (beat_take[0]) begin
      vc <= disp_vc;
      header <= disp_data[3:0];
    end
  end

  pwe_clock_gate u_beat1_gate (
    .clk     (clk),
    .en      (beat_take[1]),
    .test_en (test_en),
    .gclk    (beat1_clock)
  );

  pwe_clock_gate u_beat2_gate (
    .clk     (clk),
    .en      (beat_take[2]),
    .test_en (test_en),
    .gclk    (beat2_clock)
  );

  pwe_clock_gate u_last_gate (
    .clk     (clk),
    .en      (|beat_take[3:1]),
    .test_en (test_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge beat1_clock) begin
    beat1 <= disp_data;
  end

  always_ff @(posedge beat2_clock) begin
    beat2 <= disp_data;
  end

  // Every payload beat also passes through the last beat register, which feeds the
  // fold without a select and ends up holding beat 3.
  always_ff @(posedge last_clock) begin
    last_beat <= disp_data;
  end

  assign payload = {beat1, beat2, last_beat};

  // PAYLOAD CRC FOLD
  // A beat is folded in the cycle after its capture, so that the dispatch wire and the
  // parity trees fall in different cycles.
  assign fold_start = fold_first ? 32'd0 : remainder;

  pwe_crc #(
    .DATA_BITS (128)
  ) u_fold (
    .crc_in  (fold_start),
    .data    (last_beat),
    .crc_out (fold_result)
  );

  always_ff @(posedge clk) begin
    if (fold) begin
      remainder <= fold_result;
    end
  end

  // AAL5 TRAILER LENGTH
  assign length = last_beat[47:32];
  assign length_blocks = 13'(({1'b0, length} + 17'd23) >> 4);

  always_ff @(posedge clk) begin
    if (fold_last) begin
      pdu_blocks <= length_blocks;
      cw_length <= (length < 16'd60) ? length[5:0] + 6'd4 : 6'd0;
      length_nonzero <= length != 16'd0;
    end
  end

  // CELL STATE
  assign full_next = (full | beat_take[0]) & ~take;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      ready <= 1'b0;
      room <= 1'b0;
      fold <= 1'b0;
      fold_first <= 1'b0;
      fold_last <= 1'b0;
    end else begin
      full <= full_next;
      ready <= (ready | fold_last) & ~take;
      room <= init_done & ~full_next;
      fold <= |beat_take[3:1];
      fold_first <= beat_take[1];
      fold_last <= beat_take[3];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      beat0_with_room: assert (!beat_take[0] || room);
      take_when_ready: assert (!take || ready);
      payload_in_cell: assert (!(|beat_take[3:1]) || (full && !ready));
    end
  end

endmodule
