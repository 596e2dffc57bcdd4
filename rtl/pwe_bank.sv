// One cell buffer bank with its read select and output mask.
module pwe_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         init_done,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  input  logic         rd_sel,
  output logic [255:0] rd_data
);

  logic [255:0] rdata;
  logic         read_taken;           // the macro captured a read at this edge
  logic [2:0]   write_window;         // cycles of clock left after a write
  logic         clock_en;

  // CLOCK ENABLE
  // The bank model's slot watch counts its own clock edges as core cycles and judges a read
  // less than eight cycles after a write. The clock therefore runs in every cycle of that
  // window, and through reset and the table clear, so that each cycle the watch judges is
  // an edge. Elsewhere it runs only for an access.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_window <= '0;
    end else if (ce & we) begin
      write_window <= 3'd7;
    end else if (write_window != '0) begin
      write_window <= write_window - 3'd1;
    end
  end

  assign clock_en = ce | ~init_done | (write_window != '0);

  pwe_sram_256x256 u_sram (
    .clk      (clk),
    .test_en  (test_en),
    .clock_en (clock_en),
    .ce       (ce),
    .we       (we),
    .addr     (addr),
    .wdata    (wdata),
    .rdata    (rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= rd_sel;
    end
  end

  // The macro output is undefined after a clock without a read.
  assign rd_data = rdata & {256{read_taken}};

endmodule
