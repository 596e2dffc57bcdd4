module pwe_memory_access (
  input logic clk,
  input logic test_en,
  input logic ce,
  input logic we,
  input logic macro_clk
);

  logic   enable;
  logic   write;
  longint cycles = 0;
  longint accesses = 0;
  longint writes = 0;
  longint clock_edges = 0;              // rising edges at the macro's clock pin
  longint unknown = 0;                  // enable unknown, or write enable unknown in an access
  longint late_unknown = 0;             // of those, after the enable was first known
  bit     known = 0;

  assign enable = ce & ~test_en;
  assign write = enable & we;

  // An unknown cycle is not counted as an access. The reset reaches the enables through the
  // reset synchronizer, so the first cycles are unknown, and any unknown cycle once the
  // enable has been known is counted apart for the report to fail on.
  always @(posedge clk) begin
    cycles++;
    if ($isunknown(enable) || (enable === 1'b1 && $isunknown(we))) begin
      unknown++;
      if (known) begin
        late_unknown++;
      end
    end else begin
      known = 1;
    end
    if (enable === 1'b1) begin
      accesses++;
    end
    if (write === 1'b1) begin
      writes++;
    end
  end

  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      clock_edges++;
    end
  end

  final begin
    $display("ACCESS %m cycles=%0d access=%0d write=%0d clock=%0d unknown=%0d late_unknown=%0d",
             cycles, accesses, writes, clock_edges, unknown, late_unknown);
  end

endmodule

bind pwe_sram_256x128 pwe_memory_access u_access (.*, .macro_clk(u_macro.clk));
bind pwe_sram_256x256 pwe_memory_access u_access (.*, .macro_clk(u_macro.clk));
bind pwe_sram_2048x39 pwe_memory_access u_access (.*, .macro_clk(u_macro.clk));
bind pwe_sram_256x64 pwe_memory_access u_access (.*, .macro_clk(u_macro.clk));
