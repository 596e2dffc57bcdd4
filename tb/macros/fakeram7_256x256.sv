// Behavioural model of the fakeram7_256x256 macro: registered read, read before write.
package fakeram7_256x256_watch;

  timeunit 1ns;
  timeprecision 1ps;

  // Least core cycles from the write of a slot's second row to a read of the slot
  localparam int WRITE_TO_READ = 8;

  longint period_ps = 0;                // core clock period from +period_ns, 0 without it
  bit     period_read = 0;
  longint writes = 0;
  longint reads = 0;
  bit     reported = 0;

endpackage

module fakeram7_256x256 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import fakeram7_256x256_watch::*;

  logic [255:0] memory [256];

  // The output is undefined after a clock without a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // SLOT WATCH
  // The macro serves only the cell buffer banks, where slot s is rows 2s and 2s + 1 and the
  // engine writes row 0 before row 1. The bank's clock runs only in its access cycles, so the
  // watch takes the core cycle of each edge from the time and the bench's +period_ns. The pins
  // are judged from core cycle 64 on, because the bank commands are undefined until the
  // power-on reset has acted, and the table clear that follows it keeps every cell out of the
  // buffer for 256 cycles.
  localparam int SETTLE = 64;

  longint     written_at[128];           // core cycle of the slot's last row write
  logic [1:0] rows_written[128];

  initial begin
    for (int slot = 0; slot < 128; slot++) begin
      written_at[slot] = 0;
      rows_written[slot] = 2'b00;
    end
  end

  initial begin
    real period_ns;
    if (!period_read) begin
      period_read = 1;
      if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0) begin
        period_ps = longint'(period_ns * 1000.0);
      end else begin
        $display("cell buffer banks: no core clock period (+period_ns), no read is judged");
      end
    end
  end

  // The edge's core cycle is rounded in whole picoseconds, because the core edges fall on
  // half periods, where a real quotient of time and period rounds down at some edges and up
  // at others. The time is held in a real first, since Verilator takes $realtime as whole
  // nanoseconds inside an arithmetic expression.
  always @(posedge clk) begin
    int slot;
    real now;
    longint cycle;
    longint distance;
    now = $realtime;
    cycle = period_ps > 0 ? (longint'(now * 1000.0) + period_ps / 2) / period_ps : 0;
    slot = int'(addr_in[7:1]);
    if (cycle > SETTLE && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        rows_written[slot] = addr_in[0] ? (rows_written[slot] | 2'b10) : 2'b01;
        written_at[slot] = cycle;
        writes++;
      end else begin
        distance = cycle - written_at[slot];
        reads++;
        if (rows_written[slot] != 2'b11) begin
          $error("%m: row %0d read with rows %b of its slot written", addr_in, rows_written[slot]);
        end else if (distance < WRITE_TO_READ) begin
          $error("%m: row %0d read %0d cycles after its slot was written, least %0d", addr_in,
                 distance, WRITE_TO_READ);
        end
      end
    end
  end

  // A run that wrote cells and read none did not exercise the watch.
  final begin
    if (!reported && writes > 0 && reads == 0) begin
      reported = 1;
      $error("cell buffer banks: %0d row writes and no read", writes);
    end
  end

endmodule
