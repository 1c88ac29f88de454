package hxe_pkg;

  // filter size
  localparam int TAPS = 5;
  localparam int HALO = TAPS / 2;
  localparam int HALO_R = TAPS - 1 - HALO;

  // strip and band
  localparam int W = 120;
  localparam int LANES = 16;
  localparam int TILES = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 10;
  localparam int V_BITS = 17;
  localparam int PASSES = 8;

  // bank words
  localparam int WORD_BITS = 64;
  localparam int DATA_BITS = 48;
  localparam int CODE_BITS = 55;
  localparam int ADDR_BITS = 7;
  localparam int HALO_LEFT_ADDR = 120;
  localparam int HALO_RIGHT_ADDR = 124;

  // window beat kinds
  localparam logic [1:0] KIND_HALO_LEFT = 2'd1;
  localparam logic [1:0] KIND_HALO_RIGHT = 2'd2;
  localparam logic [1:0] KIND_OWN = 2'd3;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int SPINE_CHAINS = 17;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + SPINE_CHAINS + 1;

  // register port
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;

endpackage
