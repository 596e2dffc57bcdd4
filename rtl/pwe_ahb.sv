// AHB-Lite slave that hands every word access to the core clock over one request and acknowledge pair.
module pwe_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,
  input  logic        test_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [17:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CROSSING
  output logic        xreq,
  output logic [17:0] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic        xerr,
  input  logic [31:0] xrdata
);

  // ADDRESS PHASE
  logic start;
  logic word_access;
  logic accept;
  logic ready_q;
  logic error_q;
  logic pending;               // accepted access still in its data phase
  logic answered;
  logic answer_error;

  assign start = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign accept = rst_n_pin & ready_q & start & word_access;

  // RESPONSE
  // The response registers run on the raw pin, not on rst, so that an address phase in the
  // first cycle after hresetn rises is kept and held in wait states until the crossing is
  // out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      pending <= 1'b0;
    end else if (ready_q) begin
      ready_q <= ~start;
      error_q <= start & ~word_access;
      pending <= start & word_access;
    end else if (error_q) begin
      ready_q <= 1'b1;
    end else if (answered) begin
      ready_q <= ~answer_error;
      error_q <= answer_error;
      pending <= 1'b0;
    end
  end

  // The pin also forces an idle response in the first cycle of a reset.
  assign hreadyout = ready_q | ~rst_n_pin;
  assign hresp = error_q & rst_n_pin;

  // ACCESS REGISTER
  logic        access_clk;
  logic [17:0] access_addr;
  logic        access_write;

  pwe_clock_gate u_access_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= haddr;
    access_write <= hwrite;
  end

  // CROSSING
  logic ack_seen;
  logic issue;
  logic take;

  pwe_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (xack),
    .q   (ack_seen)
  );

  // A new request waits for the acknowledge of the last one to fall, also after a reset.
  assign issue = pending & ~xreq & ~ack_seen & ~answered & ~rst;
  assign take = xreq & ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      xreq <= 1'b0;
      answered <= 1'b0;
    end else begin
      xreq <= issue | (xreq & ~ack_seen);
      answered <= take;
    end
  end

  // REQUEST REGISTER
  logic request_clk;

  pwe_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  // The master holds hwdata through the wait states, so it is still valid at issue.
  always_ff @(posedge request_clk) begin
    xaddr <= access_addr;
    xwrite <= access_write;
    xwdata <= hwdata;
  end

  // ANSWER REGISTER
  logic answer_clk;

  pwe_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hrdata <= xrdata;
    answer_error <= xerr;
  end

endmodule
