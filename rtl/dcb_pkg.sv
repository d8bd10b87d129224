// ----------------------------------------------------------------------------
// dcb_pkg.sv
// Widths, opcodes and sizes shared by the bridge
// ----------------------------------------------------------------------------
package dcb_pkg;

  // Sizes
  localparam int TRACKER_DEPTH  = 72;
  localparam int ENTRY_W        = 7;
  localparam int PAYLOAD_DEPTH  = 64;
  localparam int SLOT_COUNT     = 256;
  localparam int SLOT_W         = 8;
  localparam int BURST_TAGS     = 64;
  localparam int TAG_W          = 6;
  localparam int BLOCKED_READS  = 4;
  localparam int WALK_LINES     = 64;
  localparam int WALK_OUTSTANDING = 8;
  localparam int BE_ROWS        = 64;
  localparam int BE_ROW_W       = 6;

  // Widths
  localparam int LINE_ADDR_W    = 46;
  localparam int PAGE_ADDR_W    = 40;
  localparam int AXI_ADDR_W     = 52;
  localparam int AXI_ID_W       = 8;
  localparam int DATA_W         = 512;
  localparam int BE_W           = 64;
  localparam int CQID_W         = 12;
  localparam int UQID_W         = 12;
  localparam int PAYLOAD_W      = 28;

  // Link credits advertised by the bridge
  localparam int H2D_REQ_CREDITS  = 8;
  localparam int H2D_RSP_CREDITS  = 12;
  localparam int H2D_DATA_CREDITS = 6;

  // Cycles each side waits after its reset before sending
  localparam int LINK_HOLDOFF_CYCLES = 8;

  // D2H request opcodes
  localparam logic [2:0] D2H_RDCURR       = 3'd0;
  localparam logic [2:0] D2H_RDOWNNODATA  = 3'd1;
  localparam logic [2:0] D2H_ITOMWR       = 3'd2;
  localparam logic [2:0] D2H_WOWRINV      = 3'd3;
  localparam logic [2:0] D2H_DIRTYEVICT   = 3'd4;

  // D2H response opcodes
  localparam logic [1:0] D2H_RSPIHITI     = 2'd0;
  localparam logic [1:0] D2H_RSPIHITSE    = 2'd1;
  localparam logic [1:0] D2H_RSPIFWDM     = 2'd2;

  // H2D request (snoop) opcodes
  localparam logic [1:0] H2D_SNPDATA      = 2'd0;
  localparam logic [1:0] H2D_SNPINV       = 2'd1;
  localparam logic [1:0] H2D_SNPCUR       = 2'd2;

  // H2D response opcodes
  localparam logic [1:0] H2D_GO           = 2'd0;
  localparam logic [1:0] H2D_WRITEPULL    = 2'd1;

  // CQID layout: bit 8 set names a read slot, clear names a tracker entry
  localparam int CQID_READ_BIT  = 8;

endpackage
