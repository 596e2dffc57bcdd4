// Reads two slots of a gated bank model a set number of core cycles after their writes.
module pwe_bank_watch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 80;     // past the model's 64
  localparam int CONTROL_DISTANCE = 8;

  // CLOCKS
  real  core_period_ns;
  logic core_clk;
  logic clock_en = 1'b0;
  logic enable_latch;
  logic macro_clk;

  initial begin
    core_period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always_latch begin
    if (!core_clk) begin
      enable_latch = clock_en;
    end
  end

  assign macro_clk = core_clk & enable_latch;

  // MACRO
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [255:0] rdata;

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  longint core_cycles = 0;
  longint macro_edges = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  always @(posedge macro_clk) begin
    macro_edges++;
  end

  // STEPS
  // Each step sets the pins at a falling edge for the next rising one.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      clock_en = 1'b0;
      ce = 1'b0;
      we = 1'b0;
    end
  endtask

  task automatic access(input logic write, input int row);
    @(negedge core_clk);
    clock_en = 1'b1;
    ce = 1'b1;
    we = write;
    addr = 8'(row);
    wdata = {32{8'(row)}};
  endtask

  // The counts are taken at falling edges, from the cycle after the second row's write to
  // the cycle after the read.
  task automatic write_and_read(input int slot, input int distance);
    longint cycles_written;
    longint edges_written;
    access(1'b1, 2 * slot);
    access(1'b1, 2 * slot + 1);
    idle(1);
    cycles_written = core_cycles;
    edges_written = macro_edges;
    idle(distance - 2);
    access(1'b0, 2 * slot);
    idle(1);
    $display("WATCH slot %0d row %0d read %0d core cycles after its second row, macro edges %0d",
             slot, 2 * slot, core_cycles - cycles_written, macro_edges - edges_written);
  endtask

  // RUN
  // The control slot goes first, since Verilator stops at the first $error.
  int distance;

  initial begin
    distance = 7;
    void'($value$plusargs("distance=%d", distance));
    idle(SETTLE_CYCLES);
    write_and_read(2, CONTROL_DISTANCE);
    idle(4);
    write_and_read(1, distance);
    idle(4);
    $display("WATCH END distance %0d, %0d core cycles, %0d macro clock edges", distance,
             core_cycles, macro_edges);
    $finish;
  end

endmodule
