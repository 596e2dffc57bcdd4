// Design properties that the testbench notes rest on, bound into the RTL for the simulator's runs.
module pwe_engine_probe (
  input logic                 clk,
  input logic                 rst,
  input logic                 issue,
  input logic                 issue_access,
  input logic                 op_access,
  input logic                 stage_fetch,
  input logic                 stage_decide,
  input logic                 stage_build,
  input logic                 desc_valid,
  input logic                 write_busy,
  input logic                 init_done,
  input logic [4:0]           gap,
  input pwe_pkg::static_cfg_t cfg
);

  logic [2:0] issued;                   // issue in each of the last three cycles
  logic [2:0] access_issued;
  logic       fetched;
  logic       decided;
  logic       cleared;                  // table clear done in the last cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      access_issued <= '0;
      fetched <= 1'b0;
      decided <= 1'b0;
      cleared <= 1'b0;
    end else begin
      issued <= {issued[1:0], issue};
      access_issued <= {access_issued[1:0], issue_access};
      fetched <= stage_fetch;
      decided <= stage_decide;
      cleared <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      decide_after_issue: assert (!stage_decide || (issued == 3'b100 && op_access == access_issued[2]));
      build_after_decide: assert (!stage_build || decided);
      reserved_zero: assert (!fetched || (cfg.reserved0 == '0 && cfg.reserved1 == '0 && cfg.reserved2 == '0));
      offered_when_written: assert (!desc_valid || !write_busy);
      gap_full_at_init: assert (!init_done || cleared || (&gap));
    end
  end

endmodule

module pwe_intake_probe (
  input logic clk,
  input logic rst,
  input logic launch,
  input logic send_busy
);

  logic launched;                       // a launch since reset

  always_ff @(posedge clk) begin
    if (rst) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      send_after_launch: assert (!send_busy || launched);
    end
  end

endmodule

module pwe_ahb_probe (
  input logic clk,
  input logic rst,
  input logic answered,
  input logic ack_seen
);

  always_ff @(posedge clk) begin
    if (!rst) begin
      answered_after_ack: assert (!answered || ack_seen);
    end
  end

endmodule

module pwe_csr_probe #(
  parameter int COUNT_BITS = 4
) (
  input logic                                     clk,
  input logic                                     rst,
  input logic [pwe_pkg::EVENTS-1:0]               counter_clear,
  input logic [pwe_pkg::EVENTS-1:0][COUNT_BITS-1:0] event_count,
  input logic [pwe_pkg::EVENTS-1:0][31:0]         counter
);

  logic [pwe_pkg::EVENTS-1:0][31:0] counter_before;
  logic [pwe_pkg::EVENTS-1:0]       gate_open;

  always_ff @(posedge clk) begin
    counter_before <= counter;
    for (int index = 0; index < pwe_pkg::EVENTS; index++) begin
      gate_open[index] <= rst | counter_clear[index] | (event_count[index] != '0);
    end
  end

  // A counter changes only at an edge where its clock gate is open.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int index = 0; index < pwe_pkg::EVENTS; index++) begin
        counter_held: assert (gate_open[index] || counter[index] === counter_before[index]);
      end
    end
  end

endmodule

bind pwe_engine pwe_engine_probe u_probe (.*);
bind pwe_intake pwe_intake_probe u_probe (.*);
bind pwe_ahb pwe_ahb_probe u_probe (.*);
bind pwe_csr pwe_csr_probe #(.COUNT_BITS(COUNT_BITS)) u_probe (.*);
