// Counters of run dispatch-1, bound into the intake and the top for the simulator's workload runs.
module dispatch_count (
  input logic       clk,
  input logic       rst,
  input logic       send_busy,
  input logic       send_last,
  input logic [7:0] queue_waiting,
  input logic [7:0] launch_request,
  input logic [7:0] pool_valid,
  input logic       launch
);

  longint cycles;
  longint launches;
  longint no_room;                      // bus free, cells waiting, none with room
  longint used[9];                      // cycles with each count of pool entries in use
  bit     counting;

  function automatic void report();
    string text;
    text = "";
    for (int count = 0; count < 9; count++) begin
      text = {text, $sformatf(" %0d:%0d", count, used[count])};
    end
    if (cycles > 0) begin
      $display("DISPATCH cycles %0d, launches %0d, free bus with no engine room %0d, pool entries in use%s",
               cycles, launches, no_room, text);
    end
    cycles = 0;
    launches = 0;
    no_room = 0;
    for (int count = 0; count < 9; count++) begin
      used[count] = 0;
    end
  endfunction

  initial begin
    counting = 0;
    report();
  end

  // A phase is counted while the bench offers its cells.
  always @(posedge clk) begin
    if (!rst && pwe_tb.phase_first_cycle >= 0 && pwe_tb.u_cells.pending() > 0) begin
      counting = 1;
      cycles++;
      if ((!send_busy || send_last) && (|queue_waiting) && !(|launch_request)) begin
        no_room++;
      end
      if (launch) begin
        launches++;
      end
      used[$countones(pool_valid)]++;
    end else if (counting) begin
      counting = 0;
      report();
    end
  end

endmodule

module resource_count #(
  parameter int ENGINES = 8
) (
  input logic               clk,
  input logic               core_rst,
  input logic [ENGINES-1:0] wr_req,
  input logic [ENGINES-1:0] wr_gnt,
  input logic [ENGINES-1:0] link_gnt,
  input logic [ENGINES-1:0] slot_take,
  input logic               rd_req,
  input logic               rd_accept,
  input logic               chain_req,
  input logic               chain_gnt,
  input logic               free_req,
  input logic               free_gnt,
  input logic               pkt_valid,
  input logic               pkt_ready
);

  longint cycles;
  longint rows;
  longint row_waits;                    // request cycles without a grant
  longint reads;
  longint links;
  longint chains;
  longint frees;
  longint beats;
  longint taken[ENGINES];               // slots taken, one a stored cell
  bit     counting;

  function automatic void report();
    longint most;
    most = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      most = taken[engine] > most ? taken[engine] : most;
    end
    if (cycles > 0) begin
      $display("RESOURCES cycles %0d: rows %.3f a cycle (%0d waits), reads %.3f, FIFO macro %.3f, link macro %.3f, packet beats %.3f, busiest engine one cell in %.1f cycles",
               cycles, real'(rows) / cycles, row_waits, real'(reads) / cycles,
               real'(slot_sum() + frees) / cycles, real'(links + chains) / cycles,
               real'(beats) / cycles, most == 0 ? 0.0 : real'(cycles) / most);
    end
    cycles = 0;
    rows = 0;
    row_waits = 0;
    reads = 0;
    links = 0;
    chains = 0;
    frees = 0;
    beats = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      taken[engine] = 0;
    end
  endfunction

  function automatic longint slot_sum();
    longint sum;
    sum = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      sum += taken[engine];
    end
    return sum;
  endfunction

  initial begin
    counting = 0;
    report();
  end

  always @(posedge clk) begin
    if (!core_rst && pwe_tb.phase_first_cycle >= 0 && pwe_tb.u_cells.pending() > 0) begin
      counting = 1;
      cycles++;
      rows += $countones(wr_gnt);
      row_waits += $countones(wr_req & ~wr_gnt);
      links += $countones(link_gnt);
      reads += rd_req && rd_accept;
      chains += chain_req && chain_gnt;
      frees += free_req && free_gnt;
      beats += pkt_valid && pkt_ready;
      for (int engine = 0; engine < ENGINES; engine++) begin
        taken[engine] += slot_take[engine];
      end
    end else if (counting) begin
      counting = 0;
      report();
    end
  end

endmodule

bind pwe_intake dispatch_count u_dispatch_count (.*);
bind pwe resource_count #(.ENGINES(ENGINES)) u_resource_count (.clk(core_clk), .*);
