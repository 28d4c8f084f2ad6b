package iwa_pkg;

  // block shape
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 4;
  localparam int NUM_EGRESS = 2;

  // ingress and egress widths
  localparam int HDR_W = 64;
  localparam int ADDR_W = 40;
  localparam int ATTR_W = 23;
  localparam int BEAT_W = 256;
  localparam int LINE_W = 512;
  localparam int PORT_W = 2;

  // line slots in the commit unit
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;

  // filter geometry
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 30;
  localparam int WAYS = 8;
  localparam int OVF_W = 3;

  // tracker ids: conflict-table entries from 0, memory-path tracker entries from 48
  localparam int ENTRY_W = 6;
  localparam int SLICE_W = 2;
  localparam int TRK_W = SLICE_W + ENTRY_W;
  localparam int CT_ENTRIES = 48;
  localparam int MT_ENTRIES = 16;
  localparam int MT_W = 4;
  localparam int MT_BASE = 48;

  // queues and credits
  localparam int IN_FIFO_DEPTH = 8;
  localparam int NOTICE_DEPTH = 8;
  localparam int HDR_QUEUE_DEPTH = 4;
  localparam int EG_CREDITS = 16;

  // egress header fields
  localparam int EG_HDR_W = ADDR_W + 1 + TRK_W + PORT_W + ATTR_W;
  localparam int EG_COH_BIT = ADDR_W;
  localparam int EG_TRK_LSB = ADDR_W + 1;
  localparam int EG_PORT_LSB = EG_TRK_LSB + TRK_W;
  localparam int EG_ATTR_LSB = EG_PORT_LSB + PORT_W;

  // ingress header fields
  localparam int HDR_FORCE_BIT = 40;
  localparam int HDR_ATTR_LSB = 41;

  // scan chains per level
  localparam int SLICE_CHAINS = 2;
  localparam int COMMIT_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_APB_CHAINS = 1;
  localparam int TOP_CHAINS = NUM_SLICES * SLICE_CHAINS + COMMIT_CHAINS + TOP_CLK_CHAINS + TOP_APB_CHAINS;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h1A4A_0100;

endpackage
