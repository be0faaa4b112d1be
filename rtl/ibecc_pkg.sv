// Shared sizes and field constants of the ECC engine.
package ibecc_pkg;

  // SIZING
  localparam int CHIEN_POSITIONS = 4;        // positions searched per cycle: 4, 6, 8, 9 or 12
  localparam int R_LINES = 6;                // R buffer lines, one credit each

  // CODE
  localparam int CODE_BYTES = 72;
  localparam int DATA_BYTES = 64;
  localparam int CHECK_BYTES = 8;
  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // ADDRESSES
  localparam int AXI_ADDR_W = 34;
  localparam int AXI_ID_W = 8;
  localparam int LINE_W = 28;
  localparam int BURST_ADDR_W = 29;
  localparam int TAG_W = 7;

  // MEMORIES
  localparam int ROB_SLOTS = 128;            // tag space and bank words; host slots, a gap, then the reserved pair
  localparam int ROB_HOST_SLOTS = 75;        // what the 33-line host descriptor queue reaches
  localparam int ROB_RMW_SLOT0 = 126;
  localparam int ROB_RMW_SLOT1 = 127;
  localparam int STAGING_SLOTS_PER_BANK = 21;

  // SCHEDULER
  localparam int WDATA_LATENCY = 4;
  localparam int RTAG_LEAD = 2;

  // METADATA
  localparam int RMETA_W = 34;               // id, addr_lo, size, count, wrap_mask, last, noaccess
  localparam int RMW_ID_W = 6;
  localparam int CMETA_W = LINE_W + RMETA_W; // codeword meta: line, then R meta or read-modify-write id

  // RING
  localparam int RING_W = 48;

  // CORE RESET COPIES
  localparam int RST_SLAVE = 0;
  localparam int RST_REMAP = 1;
  localparam int RST_REQUESTS = 2;
  localparam int RST_STAGING = 3;
  localparam int RST_REORDER = 4;
  localparam int RST_SYNDROMES = 5;
  localparam int RST_SOLVER = 6;
  localparam int RST_SEARCH = 7;
  localparam int RST_OUTPUT = 8;
  localparam int RST_RING = 9;
  localparam int RST_AXI_PORTS = 10;
  localparam int RST_SCH_PORTS = 11;
  localparam int RST_DFI_PORTS = 12;
  localparam int CORE_RESET_COPIES = 13;

endpackage
