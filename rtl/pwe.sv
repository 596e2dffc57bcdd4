// ATM cell and AAL5 pseudowire interworking engine, ATM to MPLS direction.
module pwe #(
  parameter int ENGINES = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // CELL BUS
  input  logic         cell_valid,
  output logic         cell_ready,
  input  logic         cell_sop,
  input  logic [127:0] cell_data,

  // PACKET BUS
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic         pkt_sop,
  output logic         pkt_eop,
  output logic [4:0]   pkt_empty,
  output logic [255:0] pkt_data,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [17:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  import pwe_pkg::*;

  localparam int ENGINE_BITS = $clog2(ENGINES);

  // Chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n_sync;
  logic fabric_rst_n_core;
  logic fabric_rst_n_sync;
  logic core_rst;
  logic fabric_rst_core;
  logic fabric_rst;

  pwe_sync u_core_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  pwe_sync u_fabric_rst_core_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (hresetn),
    .q   (fabric_rst_n_core)
  );

  pwe_sync u_fabric_rst_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (hresetn),
    .q   (fabric_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign fabric_rst_core = ~fabric_rst_n_core;
  assign fabric_rst = ~fabric_rst_n_sync;

  // INTAKE TO ENGINES
  logic                  disp_valid;
  logic [ENGINES-1:0]    disp_engine;
  logic [1:0]            disp_beat;
  logic [127:0]          disp_data;
  logic [10:0]           disp_vc;
  logic [ENGINES-1:0]    engine_room;
  logic [ENGINES-1:0]    engine_init_done;
  logic                  init_done;
  logic [EVENTS-1:0]     intake_events;

  assign init_done = &engine_init_done;

  // ENGINES TO WRITE CROSSBAR
  logic [ENGINES-1:0]        wr_req;
  logic [ENGINES-1:0][3:0]   wr_bank;
  logic [ENGINES-1:0][7:0]   wr_row;
  logic [ENGINES-1:0][255:0] wr_data;
  logic [ENGINES-1:0]        wr_gnt;

  // ENGINES TO BUFFER MANAGER
  logic [ENGINES-1:0]        slot_avail;
  logic [ENGINES-1:0][10:0]  slot_next;
  logic [ENGINES-1:0]        slot_take;
  logic [ENGINES-1:0]        link_req;
  logic [ENGINES-1:0][10:0]  link_slot;
  logic [ENGINES-1:0][10:0]  link_next;
  logic [ENGINES-1:0]        link_gnt;
  logic                      clp1_block;
  logic [11:0]               free_count;

  // ENGINES TO BUILDER
  logic [ENGINES-1:0]        desc_valid;
  logic [ENGINES-1:0][127:0] desc_data;
  logic [ENGINES-1:0]        desc_ready;

  // CONTROL TO ENGINES
  logic [ENGINES-1:0]        ctx_req;
  logic                      ctx_write;
  logic                      ctx_table;
  logic [10:0]               ctx_vc;
  logic [127:0]              ctx_wdata;
  logic [ENGINES-1:0]        ctx_ack;
  logic [ENGINES-1:0]        ctx_err;
  logic [ENGINES-1:0][127:0] ctx_rdata;
  logic [11:0]               now;
  logic [11:0]               clp1_limit;
  logic [ENGINES-1:0][EVENTS-1:0] engine_events;

  // BUILDER READS
  logic                      rd_req;
  logic [3:0]                rd_bank;
  logic [7:0]                rd_row;
  logic                      rd_accept;
  logic                      rd_valid;
  logic [255:0]              rd_data;
  logic                      chain_req;
  logic [10:0]               chain_slot;
  logic                      chain_gnt;
  logic                      chain_valid;
  logic [10:0]               chain_next;
  logic                      free_req;
  logic [10:0]               free_slot;
  logic                      free_gnt;
  logic [EVENTS-1:0]         builder_events;

  // BANK COMMANDS
  logic [BANKS-1:0]          bank_ce;
  logic [BANKS-1:0]          bank_we;
  logic [BANKS-1:0][7:0]     bank_addr;
  logic [1:0][255:0]         half_wdata;
  logic [BANKS-1:0]          bank_rd_sel;
  logic [BANKS-1:0][255:0]   bank_rd_data;

  // AHB CROSSING
  logic         xreq;
  logic [17:0]  xaddr;
  logic         xwrite;
  logic [31:0]  xwdata;
  logic         xack;
  logic         xerr;
  logic [31:0]  xrdata;

  // INTAKE
  pwe_intake #(
    .ENGINES (ENGINES)
  ) u_intake (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .init_done    (init_done),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_sop     (cell_sop),
    .cell_data    (cell_data),
    .disp_valid   (disp_valid),
    .disp_engine  (disp_engine),
    .disp_beat    (disp_beat),
    .disp_data    (disp_data),
    .disp_vc      (disp_vc),
    .engine_room  (engine_room),
    .events       (intake_events)
  );

  // ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    pwe_engine #(
      .ENGINES (ENGINES),
      .INDEX   (engine)
    ) u_engine (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_en     (scan_en),
      .init_done   (engine_init_done[engine]),
      .disp_valid  (disp_valid & disp_engine[engine]),
      .disp_beat   (disp_beat),
      .disp_data   (disp_data),
      .disp_vc     (disp_vc),
      .room        (engine_room[engine]),
      .now         (now),
      .slot_avail  (slot_avail[engine]),
      .slot_next   (slot_next[engine]),
      .slot_take   (slot_take[engine]),
      .clp1_block  (clp1_block),
      .wr_req      (wr_req[engine]),
      .wr_bank     (wr_bank[engine]),
      .wr_row      (wr_row[engine]),
      .wr_data     (wr_data[engine]),
      .wr_gnt      (wr_gnt[engine]),
      .link_req    (link_req[engine]),
      .link_slot   (link_slot[engine]),
      .link_next   (link_next[engine]),
      .link_gnt    (link_gnt[engine]),
      .desc_valid  (desc_valid[engine]),
      .desc_data   (desc_data[engine]),
      .desc_ready  (desc_ready[engine]),
      .ctx_req     (ctx_req[engine]),
      .ctx_write   (ctx_write),
      .ctx_table   (ctx_table),
      .ctx_vc      (ctx_vc),
      .ctx_wdata   (ctx_wdata),
      .ctx_ack     (ctx_ack[engine]),
      .ctx_err     (ctx_err[engine]),
      .ctx_rdata   (ctx_rdata[engine]),
      .events      (engine_events[engine])
    );
  end

  // BANK SCHEDULER AND WRITE CROSSBAR
  pwe_wxbar #(
    .ENGINES (ENGINES)
  ) u_wxbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .wr_req      (wr_req),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_gnt      (wr_gnt),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_accept   (rd_accept),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .half_wdata  (half_wdata),
    .bank_rd_sel (bank_rd_sel)
  );

  // CELL BUFFER
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pwe_bank u_bank (
      .clk       (core_clk),
      .rst       (core_rst),
      .test_en   (scan_en),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     (half_wdata[bank / 8]),
      .rd_sel    (bank_rd_sel[bank]),
      .rd_data   (bank_rd_data[bank])
    );
  end

  // READ CROSSBAR
  pwe_rxbar u_rxbar (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .bank_rd_sel  (bank_rd_sel),
    .bank_rd_data (bank_rd_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // BUFFER MANAGER
  pwe_bufmgr #(
    .ENGINES (ENGINES)
  ) u_bufmgr (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .slot_avail  (slot_avail),
    .slot_next   (slot_next),
    .slot_take   (slot_take),
    .link_req    (link_req),
    .link_slot   (link_slot),
    .link_next   (link_next),
    .link_gnt    (link_gnt),
    .chain_req   (chain_req),
    .chain_slot  (chain_slot),
    .chain_gnt   (chain_gnt),
    .chain_valid (chain_valid),
    .chain_next  (chain_next),
    .free_req    (free_req),
    .free_slot   (free_slot),
    .free_gnt    (free_gnt),
    .clp1_limit  (clp1_limit),
    .clp1_block  (clp1_block),
    .free_count  (free_count)
  );

  // PACKET BUILDER
  pwe_builder #(
    .ENGINES (ENGINES)
  ) u_builder (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_accept   (rd_accept),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .chain_req   (chain_req),
    .chain_slot  (chain_slot),
    .chain_gnt   (chain_gnt),
    .chain_valid (chain_valid),
    .chain_next  (chain_next),
    .free_req    (free_req),
    .free_slot   (free_slot),
    .free_gnt    (free_gnt),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .pkt_empty   (pkt_empty),
    .pkt_data    (pkt_data),
    .events      (builder_events)
  );

  // CONTROL, CORE SIDE
  pwe_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .clk             (core_clk),
    .rst             (core_rst),
    .fabric_rst      (fabric_rst_core),
    .test_en         (scan_en),
    .init_done       (init_done),
    .xreq            (xreq),
    .xaddr           (xaddr),
    .xwrite          (xwrite),
    .xwdata          (xwdata),
    .xack            (xack),
    .xerr            (xerr),
    .xrdata          (xrdata),
    .ctx_req         (ctx_req),
    .ctx_write       (ctx_write),
    .ctx_table       (ctx_table),
    .ctx_vc          (ctx_vc),
    .ctx_wdata       (ctx_wdata),
    .ctx_ack         (ctx_ack),
    .ctx_err         (ctx_err),
    .ctx_rdata       (ctx_rdata),
    .now             (now),
    .clp1_limit      (clp1_limit),
    .free_count      (free_count),
    .intake_events   (intake_events),
    .engine_events   (engine_events),
    .builder_events  (builder_events)
  );

  // CONTROL, FABRIC SIDE
  pwe_ahb u_ahb (
    .clk        (hclk),
    .rst        (fabric_rst),
    .rst_n_pin  (hresetn),
    .test_en    (scan_en),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hburst     (ahb_hburst),
    .hprot      (ahb_hprot),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .xreq       (xreq),
    .xaddr      (xaddr),
    .xwrite     (xwrite),
    .xwdata     (xwdata),
    .xack       (xack),
    .xerr       (xerr),
    .xrdata     (xrdata)
  );

endmodule
