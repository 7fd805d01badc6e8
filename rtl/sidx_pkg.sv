package sidx_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int PORTS = (LANES + 1) / 2;

  // scan chains per level
  localparam int COMPOSER_CHAINS = 40;
  localparam int SLICE_CHAINS = 32;
  localparam int TOP_CHAINS = 32;
  localparam int SCAN_CHAINS = COMPOSER_CHAINS + 4 * SLICE_CHAINS + TOP_CHAINS;

  // message types
  localparam logic [1:0] TYPE_LOOKUP = 2'd0;
  localparam logic [1:0] TYPE_ROOT = 2'd1;
  localparam logic [1:0] TYPE_EXPIRY = 2'd2;
  localparam logic [1:0] TYPE_SERIES = 2'd3;

  // queue depths
  localparam int BEAT_FIFO_DEPTH = 4;
  localparam int XBAR_FIFO_DEPTH = 32;
  localparam int SLICE_FIFO_DEPTH = 12;
  localparam int ROB_DEPTH = 32;
  localparam int ROOT_QUEUE_DEPTH = 16;

  // A full table leaves at most 11 roots in the stash. Twelve of them, the
  // root definitions counted at once (five cycles of LANES) and LANES more
  // issuing stay below the hold level, so no definition waits beside them.
  localparam int STASH_DEPTH = 12 + 6 * LANES;
  localparam int STASH_COUNT_BITS = $clog2(STASH_DEPTH + 1);

endpackage
