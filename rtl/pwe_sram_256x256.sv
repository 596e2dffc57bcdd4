// Single-port 256-word by 256-bit cell buffer bank memory, one access a cycle.
module pwe_sram_256x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The memory is idle during scan shift.
  logic enable;
  logic gated_clk;

  assign enable = ce & ~test_en;

  // The macro's view charges each clock edge, access or not, so the clock runs only in
  // cycles with an access. The gate opens in scan shift, where ce_in holds the macro idle.
  pwe_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
