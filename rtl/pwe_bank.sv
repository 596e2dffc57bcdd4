// One cell buffer bank with its read select and output mask.
module pwe_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  input  logic         rd_sel,
  output logic [255:0] rd_data
);

  logic [255:0] rdata;
  logic         read_taken;           // the macro captured a read at this edge

  pwe_sram_256x256 u_sram (
    .clk     (clk),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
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
