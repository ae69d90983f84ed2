// ============================================================================
// ec_pkg.sv : sizes and number formats of Parowan-EC
// ============================================================================

package ec_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES       = 16;
  localparam int BLOCK       = LANES;
  localparam int TAPS        = 16 * LANES;
  localparam int LINES       = 4;
  localparam int GROUPS      = LANES / 4;
  localparam int CORRELATORS = 4;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  localparam int ADDRESS_BITS = 8;
  localparam int WORD_BITS    = 32;
  localparam int MASK_BITS    = 4;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  localparam int SAMPLE_BITS      = 12;
  localparam int RECEIVE_BITS     = 16;
  localparam int COEF_BITS        = 16;
  localparam int PRODUCT_BITS     = 28;
  localparam int ACCUMULATOR_BITS = 36;
  localparam int GRADIENT_BITS    = 32;
  localparam int STEP_BITS        = 5;
  localparam int BLOCK_BITS       = 16;
  localparam int LINE_BITS        = 2;
  localparam int INDEX_BITS       = $clog2(BLOCK);

  // Low bits of a block number that address its words in the history store
  localparam int WORD_SHIFT = $clog2(BLOCK / 2);
  localparam int WRAP_BITS  = ADDRESS_BITS - WORD_SHIFT;

  // Filter output rounding: (y + 2^10) >>> 11
  localparam int ROUND_SHIFT = 11;
  localparam int RESULT_BITS = ACCUMULATOR_BITS - ROUND_SHIFT + 1;

  // Split of the transmit sample in the two-stage multipliers
  localparam int LOW_BITS  = 6;
  localparam int HIGH_BITS = SAMPLE_BITS - LOW_BITS;

  // Command kinds from the ring bridge
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;

endpackage
