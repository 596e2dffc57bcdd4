// Shared sizes, record layouts and register map of the interworking engine.
package pwe_pkg;

  // SIZES
  localparam int VCS = 2048;
  localparam int VC_BITS = 11;
  localparam int SLOTS = 2048;
  localparam int SLOT_BITS = 11;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int CELL_MAX = 28;     // packet cell count limit
  localparam int SDU_CELL_MAX = 192;
  localparam int TIME_BITS = 12;
  localparam int DESC_DEPTH = 256;

  // MODES
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_N_TO_ONE = 2'd1;
  localparam logic [1:0] MODE_ONE_TO_ONE = 2'd2;
  localparam logic [1:0] MODE_SDU = 2'd3;

  // STATIC CONFIGURATION, 128 BITS A VC
  typedef struct packed {
    logic [19:0] tunnel_label;      // word 0 [31:12]
    logic [7:0]  tunnel_ttl;        // word 0 [11:4]
    logic [3:0]  reserved0;
    logic [19:0] pw_label;          // word 1 [31:12]
    logic [7:0]  pw_ttl;            // word 1 [11:4]
    logic [3:0]  reserved1;
    logic [27:0] vpi_vci;           // word 2 [31:4], outgoing header bits 31:4
    logic [3:0]  reserved2;
    logic [1:0]  mode;              // word 3 [31:30]
    logic [2:0]  tc_clp0;           // word 3 [29:27]
    logic [2:0]  tc_clp1;           // word 3 [26:24]
    logic [4:0]  cell_count;        // word 3 [23:19], 1 to 28
    logic [7:0]  sdu_max;           // word 3 [18:11], largest SDU in cells, 1 to 192
    logic [10:0] timer;             // word 3 [10:0], time base ticks, 0 for none
  } static_cfg_t;

  // RUNNING STATE, 128 BITS A VC
  typedef struct packed {
    logic [31:0] crc;               // word 0, CRC-32 register of the open SDU
    logic [7:0]  cells;             // word 1 [31:24], cells held in the open packet or SDU
    logic [11:0] deadline;          // word 1 [23:12]
    logic [11:0] reserved1;
    logic [10:0] head;              // word 2 [31:21]
    logic [10:0] tail;              // word 2 [20:10]
    logic [9:0]  reserved2;
    logic [15:0] seq;               // word 3 [31:16], next sequence number
    logic [11:0] reserved3;
    logic        efci;              // word 3 [3], EFCI of the last cell stored
    logic        clp;               // word 3 [2], a cell of the packet had CLP set
    logic        discarding;        // word 3 [1]
    logic        open;              // word 3 [0]
  } run_state_t;

  // PACKET DESCRIPTOR, 128 BITS
  typedef struct packed {
    logic        reserved;
    logic [10:0] head;              // first slot of the chain
    logic [7:0]  cells;             // cells to walk and free
    logic [13:0] sdu_bytes;         // SDU mode: bytes to send
    logic [1:0]  mode;
    logic        discard;           // walk and free, send nothing
    logic [31:0] control_word;
    logic [19:0] tunnel_label;
    logic [7:0]  tunnel_ttl;
    logic [19:0] pw_label;
    logic [7:0]  pw_ttl;
    logic [2:0]  tc;
  } descriptor_t;

  // CELL BYTES STORED IN A SLOT
  // A slot is two rows. Row 0 holds bytes 0 to 31 and row 1 bytes 32 to 63 of what the
  // builder sends for the cell, byte 0 in bits [255:248].
  localparam int BYTES_N_TO_ONE = 52;
  localparam int BYTES_ONE_TO_ONE = 49;
  localparam int BYTES_SDU = 48;

  // EVENTS COUNTED BY THE CONTROL UNIT
  typedef enum logic [3:0] {
    EV_CELL_IN      = 4'd0,         // accepted from the cell bus
    EV_PACKET_OUT   = 4'd1,         // packet sent on the packet bus
    EV_MISFRAMED    = 4'd2,         // beats dropped by the intake framing check
    EV_BAD_TAG      = 4'd3,         // reserved tag bits set
    EV_VC_OFF       = 4'd4,         // cell for a disabled VC
    EV_NO_BUFFER    = 4'd5,         // no free slot
    EV_CLP1_DROP    = 4'd6,         // CLP set, free slots below the CLP1 threshold
    EV_OAM_DROP     = 4'd7,         // OAM cell on an SDU-mode VC
    EV_CRC_ERROR    = 4'd8,         // SDU failed CRC-32
    EV_LENGTH_ERROR = 4'd9,         // SDU trailer length against its cells
    EV_OVERSIZE     = 4'd10,        // SDU over its limit
    EV_TIMEOUT      = 4'd11,        // SDU timed out
    EV_SDU_DISCARD  = 4'd12         // SDU discarded for a refused cell or a commit
  } event_t;
  localparam int EVENTS = 13;

  // AHB ADDRESS MAP, BYTE ADDRESSES
  localparam int HADDR_BITS = 18;
  localparam logic [17:0] REG_ID          = 18'h00000;
  localparam logic [17:0] REG_STATUS      = 18'h00004;
  localparam logic [17:0] REG_FREE_SLOTS  = 18'h00008;
  localparam logic [17:0] REG_CLP1_LIMIT  = 18'h0000C;
  localparam logic [17:0] REG_TICK        = 18'h00010;
  localparam logic [17:0] REG_TIME        = 18'h00014;
  localparam logic [17:0] REG_COUNTERS    = 18'h00040;  // EVENTS counters, 4 bytes apart
  localparam logic [17:0] TABLE_STATIC    = 18'h10000;  // VC * 16 + word * 4
  localparam logic [17:0] TABLE_STATE     = 18'h18000;  // VC * 16 + word * 4
  localparam logic [31:0] ID_VALUE        = 32'h5057_0101;

  // VC TO ENGINE
  // The engine is the VC's low field XORed with every other field of the same width, so
  // that VCs numbered by port still spread over the engines. The local index picks the
  // context macro (local / 256) and its row (local % 256).
  function automatic logic [2:0] engine_of(input logic [10:0] vc, input int engine_bits);
    logic [2:0] engine;
    engine = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      engine[bit_index % engine_bits] = engine[bit_index % engine_bits] ^ vc[bit_index];
    end
    return engine;
  endfunction

  function automatic logic [10:0] local_of(input logic [10:0] vc, input int engine_bits);
    return vc >> engine_bits;
  endfunction

endpackage
