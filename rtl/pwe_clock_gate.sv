// Integrated clock gate with a scan test enable.
module pwe_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule

// REVISION TIE
// The wrapper of the kit's tie cells shares the clock gate's file, since the design file's
// list of sources is fixed and sign-off builds a file with a module after the packages.
// Each instance holds one bit at a value that a change in the metal layers alone can set.
module pwe_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_cell (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_cell (
      .L (value)
    );
  end

endmodule
