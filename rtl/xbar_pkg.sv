// Sizes common to the switch core and its tiles.
package xbar_pkg;

  localparam int NUM_PORTS   = 16;
  localparam int NUM_VCS     = 4;
  localparam int NUM_CLASSES = 4;
  localparam int NUM_TILES   = 8;
  localparam int FLIT_BITS   = 512;
  localparam int SLICE_BITS  = FLIT_BITS / NUM_TILES;

  localparam int PORT_BITS   = 4;               // port index
  localparam int VC_BITS     = 2;               // VC index
  localparam int CLASS_BITS  = 2;               // class index

  // Skid entries per output and tile (1 or 2)
  localparam int SKID_DEPTH  = 2;

  // Credit counts run from -1 to twice the largest CREDIT_INIT and are kept
  // biased by one, so seven bits hold them; CREDIT_COUNT reads them signed
  localparam int CREDIT_INIT_BITS  = 6;
  localparam int CREDIT_COUNT_BITS = 7;
  localparam int CREDIT_FIELD_BITS = 8;
  localparam int CREDIT_INIT_RESET = 16;

  localparam int WEIGHT_BITS = 4;

  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS  = 10;
  localparam int SCAN_CHAINS      = NUM_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
