// Core side of the control port, with its registers, event counters, time base and table access.
module pwe_csr #(
  parameter int ENGINES = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    fabric_rst,
  input  logic                                    test_en,
  input  logic                                    init_done,

  // CROSSING
  input  logic                                    xreq,
  input  logic [17:0]                             xaddr,
  input  logic                                    xwrite,
  input  logic [31:0]                             xwdata,
  output logic                                    xack,
  output logic                                    xerr,
  output logic [31:0]                             xrdata,

  // CONTEXT ACCESS
  output logic [ENGINES-1:0]                      ctx_req,
  output logic                                    ctx_write,
  output logic                                    ctx_table,
  output logic [10:0]                             ctx_vc,
  output logic [127:0]                            ctx_wdata,
  input  logic [ENGINES-1:0]                      ctx_ack,
  input  logic [ENGINES-1:0]                      ctx_err,
  input  logic [ENGINES-1:0][127:0]               ctx_rdata,

  // TIME BASE AND BUFFER
  output logic [11:0]                             now,
  output logic [11:0]                             clp1_limit,
  input  logic [11:0]                             free_count,

  // EVENTS
  input  logic [pwe_pkg::EVENTS-1:0]              intake_events,
  input  logic [ENGINES-1:0][pwe_pkg::EVENTS-1:0] engine_events,
  input  logic [pwe_pkg::EVENTS-1:0]              builder_events
);

  import pwe_pkg::*;

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int COUNT_BITS = $clog2(ENGINES + 3);
  localparam logic [15:0] TICK_RESET = 16'd1474;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  pwe_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (xreq),
    .q   (request_seen)
  );

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_SERVE,
    S_ENGINE,
    S_ANSWER
  } access_state_t;

  access_state_t state;
  logic core_down;
  logic serving;
  logic engine_busy;
  logic engine_answer;
  logic engine_error;
  logic to_staging;
  logic refused;
  logic to_engine;

  assign core_down = rst | ~init_done;
  assign serving = (state == S_SERVE) & ~fabric_rst & ~core_down;
  assign engine_busy = |ctx_req;
  assign engine_answer = |(ctx_req & ctx_ack);
  assign engine_error = |(ctx_req & ctx_ack & ctx_err);

  // The sequence belongs to the fabric reset. A core reset never clears it, so a request
  // that meets the core in reset or clearing its tables is answered with an error.
  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      state <= S_IDLE;
      xack <= 1'b0;
      xerr <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (request_seen) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          state <= S_SERVE;
        end
        S_SERVE: begin
          if (core_down | refused) begin
            state <= S_ANSWER;
            xack <= 1'b1;
            xerr <= 1'b1;
          end else if (!to_engine) begin
            state <= S_ANSWER;
            xack <= 1'b1;
            xerr <= 1'b0;
          end else if (!engine_busy) begin
            state <= S_ENGINE;
          end
        end
        S_ENGINE: begin
          if (core_down) begin
            state <= S_ANSWER;
            xack <= 1'b1;
            xerr <= 1'b1;
          end else if (engine_answer) begin
            state <= S_ANSWER;
            xack <= 1'b1;
            xerr <= engine_error;
          end
        end
        S_ANSWER: begin
          if (!request_seen) begin
            state <= S_IDLE;
            xack <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ACCESS REGISTER
  // Address and data are held by the fabric side while xreq is up, and are taken only
  // once the synchronized request is seen.
  logic        capture;
  logic        capture_clk;
  logic [17:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  assign capture = (state == S_IDLE) & request_seen;

  pwe_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_addr <= xaddr;
    access_write <= xwrite;
    access_wdata <= xwdata;
  end

  // DECODE
  logic [2:0]         engine_index;
  logic [ENGINES-1:0] engine_hit;
  logic               table_hit;
  logic               state_table;
  logic [1:0]         word;
  logic               id_hit;
  logic               status_hit;
  logic               free_slots_hit;
  logic               clp1_limit_hit;
  logic               tick_hit;
  logic               time_hit;
  logic [EVENTS-1:0]  counter_hit;
  logic               table_access;
  logic               last_word;
  static_cfg_t        commit_fields;
  logic               cells_in_range;
  logic               sdu_in_range;
  logic               out_of_range;
  logic               range_refused;

  assign engine_index = engine_of(access_addr[14:4], ENGINE_BITS);
  assign table_access = access_addr[17:16] == 2'b01;
  assign last_word = access_addr[3:2] == 2'd3;

  // A commit of mode 1 or 2 needs a cell count of 1 to 28, one of mode 3 an SDU limit of 1
  // to 192. Such a commit is refused here and never reaches an engine.
  assign commit_fields = static_cfg_t'({96'd0, access_wdata});
  assign cells_in_range = (commit_fields.cell_count != 5'd0) & (commit_fields.cell_count <= 5'(CELL_MAX));
  assign sdu_in_range = (commit_fields.sdu_max != 8'd0) & (commit_fields.sdu_max <= 8'(SDU_CELL_MAX));

  always_comb begin
    case (commit_fields.mode)
      MODE_N_TO_ONE, MODE_ONE_TO_ONE: out_of_range = ~cells_in_range;
      MODE_SDU: out_of_range = ~sdu_in_range;
      default: out_of_range = 1'b0;
    endcase
  end

  assign range_refused = table_access & ~access_addr[15] & access_write & last_word & out_of_range;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_hit[engine] <= engine_index == 3'(engine);
    end
    table_hit <= table_access;
    state_table <= access_addr[15];
    word <= access_addr[3:2];
    to_staging <= table_access & ~access_addr[15] & access_write & ~last_word;
    refused <= (table_access & access_addr[15] & access_write & ~last_word) | range_refused;
    to_engine <= table_access & ~(access_write & ~last_word) & ~range_refused;
    id_hit <= access_addr == REG_ID;
    status_hit <= access_addr == REG_STATUS;
    free_slots_hit <= access_addr == REG_FREE_SLOTS;
    clp1_limit_hit <= access_addr == REG_CLP1_LIMIT;
    tick_hit <= access_addr == REG_TICK;
    time_hit <= access_addr == REG_TIME;
    for (int index = 0; index < EVENTS; index++) begin
      counter_hit[index] <= access_addr == REG_COUNTERS + 18'(4 * index);
    end
  end

  // REGISTER WRITES
  logic              register_write;
  logic [EVENTS-1:0] counter_clear;

  assign register_write = serving & access_write & ~table_hit;
  assign counter_clear = {EVENTS{register_write}} & counter_hit;

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      clp1_limit <= '0;
    end else if (register_write & clp1_limit_hit) begin
      clp1_limit <= access_wdata[11:0];
    end
  end

  // TIME BASE
  // A write of TICK restarts the current period with the new length.
  logic [15:0] tick;
  logic [15:0] tick_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= TICK_RESET;
      tick_count <= TICK_RESET;
      now <= '0;
    end else if (register_write & tick_hit) begin
      tick <= access_wdata[15:0];
      tick_count <= access_wdata[15:0];
    end else if (tick_count == '0) begin
      tick_count <= tick;
      now <= now + 12'd1;
    end else begin
      tick_count <= tick_count - 16'd1;
    end
  end

  // EVENT INPUTS
  logic [EVENTS-1:0]              intake_q;
  logic [ENGINES-1:0][EVENTS-1:0] engine_q;
  logic [EVENTS-1:0]              builder_q;
  logic [EVENTS-1:0][COUNT_BITS-1:0] event_sum;
  logic [EVENTS-1:0][COUNT_BITS-1:0] event_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_q <= '0;
      engine_q <= '0;
      builder_q <= '0;
    end else begin
      intake_q <= intake_events;
      engine_q <= engine_events;
      builder_q <= builder_events;
    end
  end

  always_comb begin
    for (int index = 0; index < EVENTS; index++) begin
      event_sum[index] = COUNT_BITS'(intake_q[index]) + COUNT_BITS'(builder_q[index]);
      for (int engine = 0; engine < ENGINES; engine++) begin
        event_sum[index] = event_sum[index] + COUNT_BITS'(engine_q[engine][index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < EVENTS; index++) begin
      if (rst) begin
        event_count[index] <= '0;
      end else begin
        event_count[index] <= event_sum[index];
      end
    end
  end

  // COUNTERS
  // A clear wins over the events counted in the same cycle.
  logic [EVENTS-1:0][31:0] counter;

  for (genvar index = 0; index < EVENTS; index++) begin : g_counter
    logic        counter_clk;
    logic        load;
    logic [31:0] value;
    logic [32:0] sum;

    assign counter[index] = value;
    assign sum = {1'b0, value} + 33'(event_count[index]);
    assign load = rst | counter_clear[index] | (event_count[index] != '0);

    pwe_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst | counter_clear[index]) begin
        value <= '0;
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end
  end

  // STAGING REGISTER
  // Static words 0 to 2 wait here for the write of word 3, which commits all four at once.
  logic [2:0][31:0] staging;

  for (genvar index = 0; index < 3; index++) begin : g_staging
    logic        staging_clk;
    logic        load;
    logic [31:0] value;

    assign staging[index] = value;
    assign load = fabric_rst | (serving & to_staging & (word == 2'(index)));

    pwe_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (fabric_rst) begin
        value <= '0;
      end else begin
        value <= access_wdata;
      end
    end
  end

  // ENGINE REQUEST
  // The request belongs to the core reset, not the fabric reset, so an access already with
  // an engine when the fabric side resets still completes there. Its answer is dropped.
  logic issue;
  logic context_clk;

  assign issue = serving & to_engine & ~engine_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_req <= '0;
      ctx_write <= 1'b0;
      ctx_table <= 1'b0;
      ctx_vc <= '0;
    end else if (issue) begin
      ctx_req <= engine_hit;
      ctx_write <= access_write;
      ctx_table <= state_table;
      ctx_vc <= access_addr[14:4];
    end else begin
      ctx_req <= ctx_req & ~ctx_ack;
    end
  end

  pwe_clock_gate u_context_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    ctx_wdata <= {staging[0], staging[1], staging[2], access_wdata};
  end

  // REVISION
  // Each bit of the revision comes from a tie cell of its own, so that a change in the metal
  // layers alone can give a new revision.
  logic [31:0] revision;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_revision
    pwe_tie #(
      .VALUE (ID_VALUE[bit_index])
    ) u_revision_tie (
      .value (revision[bit_index])
    );
  end

  // READ DATA
  logic [31:0]  register_rdata;
  logic [127:0] context_record;
  logic [31:0]  context_word;
  logic         read_load;
  logic         read_clk;

  always_comb begin
    register_rdata = {32{id_hit}} & revision;
    register_rdata = register_rdata | {31'd0, status_hit & init_done};
    register_rdata = register_rdata | ({32{free_slots_hit}} & {20'd0, free_count});
    register_rdata = register_rdata | ({32{clp1_limit_hit}} & {20'd0, clp1_limit});
    register_rdata = register_rdata | ({32{tick_hit}} & {16'd0, tick});
    register_rdata = register_rdata | ({32{time_hit}} & {20'd0, now});
    for (int index = 0; index < EVENTS; index++) begin
      register_rdata = register_rdata | ({32{counter_hit[index]}} & counter[index]);
    end
  end

  always_comb begin
    context_record = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      context_record = context_record | ({128{ctx_req[engine]}} & ctx_rdata[engine]);
    end
  end

  // Word 0 is the most significant in the record.
  always_comb begin
    case (word)
      2'd0: context_word = context_record[127:96];
      2'd1: context_word = context_record[95:64];
      2'd2: context_word = context_record[63:32];
      default: context_word = context_record[31:0];
    endcase
  end

  // The read data may change only while xack is low.
  assign read_load = (state == S_SERVE) | (state == S_ENGINE);

  pwe_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == S_ENGINE) begin
      xrdata <= context_word;
    end else begin
      xrdata <= register_rdata;
    end
  end

  // CHECKS
  // From the capture on, the fabric side must hold the access for as long as the
  // synchronized request is high.
  always_ff @(posedge clk) begin
    if (!fabric_rst && state != S_IDLE && request_seen) begin
      held_request: assert ({xaddr, xwrite, xwdata} == {access_addr, access_write, access_wdata});
    end
    if (!rst) begin
      one_request: assert ((ctx_req & (ctx_req - 1'b1)) == '0);
    end
  end

endmodule
