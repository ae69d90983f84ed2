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

  // --------------------------------------------------------------------------
  // Carry-save multiplier
  // --------------------------------------------------------------------------

  // Filter and correlator both multiply a 16-bit operand by a 12-bit sample.
  localparam int OPERAND_BITS = PRODUCT_BITS - SAMPLE_BITS;
  localparam int PRODUCT_ROWS = SAMPLE_BITS + 1;

  // Each row is sign-extended by inverting its top bit, and the row of the
  // negative-weight sample bit is negated by inverting its bits and adding
  // one. The constants of both tricks sum to the correction row below.
  localparam logic [OPERAND_BITS-1:0] POSITIVE_ROW_FLIP = OPERAND_BITS'(1) << (OPERAND_BITS - 1);
  localparam logic [OPERAND_BITS-1:0] NEGATIVE_ROW_FLIP = ~POSITIVE_ROW_FLIP;
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION   = (PRODUCT_BITS'(1) << (PRODUCT_BITS - 1))
                                                        | (PRODUCT_BITS'(1) << (OPERAND_BITS - 1))
                                                        | (PRODUCT_BITS'(1) << (SAMPLE_BITS - 1));

  function automatic int reduction_levels(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows   = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = reduction_levels(PRODUCT_ROWS);

  // Signed product as two rows whose sum modulo 2^28 is the product
  function automatic logic [1:0][PRODUCT_BITS-1:0] carry_save_product(
    input logic [OPERAND_BITS-1:0] operand,
    input logic [SAMPLE_BITS-1:0]  sample
  );
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] row;
    logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] reduced;
    logic [OPERAND_BITS-1:0]                   term;
    logic [PRODUCT_BITS-1:0]                   first;
    logic [PRODUCT_BITS-1:0]                   second;
    logic [PRODUCT_BITS-1:0]                   third;

    // partial-product rows
    for (int index = 0; index < SAMPLE_BITS; index++) begin
      term       = operand & {OPERAND_BITS{sample[index]}};
      term       = term ^ ((index == SAMPLE_BITS - 1) ? NEGATIVE_ROW_FLIP : POSITIVE_ROW_FLIP);
      row[index] = PRODUCT_BITS'(term) << index;
    end
    row[PRODUCT_ROWS-1] = SIGN_CORRECTION;

    // 3:2 compressor levels
    for (int level = 0; level < PRODUCT_LEVELS; level++) begin
      reduced = '0;
      for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
        first                = row[3*group];
        second               = row[3*group + 1];
        third                = row[3*group + 2];
        reduced[2*group]     = first ^ second ^ third;
        reduced[2*group + 1] = ((first & second) | (third & (first ^ second))) << 1;
      end

      // Rows left over from the groups move down behind the new ones. Rows
      // past the live count are zero, so their compressors vanish.
      for (int rest = 3 * (PRODUCT_ROWS / 3); rest < PRODUCT_ROWS; rest++) begin
        reduced[rest - PRODUCT_ROWS / 3] = row[rest];
      end
      row = reduced;
    end

    return {row[1], row[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Kogge-Stone adders
  // --------------------------------------------------------------------------

  // Every adder takes its operands as propagate and generate rows (a ^ b and
  // a & b) and is split after the levels that span 8 bits. The caller keeps
  // that level as a net: Yosys's early ABC pass otherwise folds the carry
  // network into a ripple chain, which extract_fa then freezes into half
  // and full adder cells that the timing-driven ABC pass cannot rebuild.
  localparam int ADDER_BITS = ACCUMULATOR_BITS;
  localparam int GROUP_SPAN = 8;

  // Generate of the up to 8 bits ending at each position. Shifted-in zeros
  // clear the propagate of groups that already reach bit 0, whose own
  // generate is final, so the result does not depend on it.
  function automatic logic [ADDER_BITS-1:0] group_generate(
    input logic [ADDER_BITS-1:0] propagate,
    input logic [ADDER_BITS-1:0] generate_bits
  );
    logic [ADDER_BITS-1:0] group;
    logic [ADDER_BITS-1:0] group_propagate;

    group           = generate_bits;
    group_propagate = propagate;
    for (int span = 1; span < GROUP_SPAN; span = span * 2) begin
      group           = group | (group_propagate & (group << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return group;
  endfunction

  // Sum from the propagate row and the 8-bit group generates
  function automatic logic [ADDER_BITS-1:0] group_sum(
    input logic [ADDER_BITS-1:0] propagate,
    input logic [ADDER_BITS-1:0] group
  );
    logic [ADDER_BITS-1:0] carry;
    logic [ADDER_BITS-1:0] group_propagate;

    group_propagate = propagate;
    for (int offset = 1; offset < GROUP_SPAN; offset++) begin
      group_propagate = group_propagate & (propagate << offset);
    end

    carry = group;
    for (int span = GROUP_SPAN; span < ADDER_BITS; span = span * 2) begin
      carry           = carry | (group_propagate & (carry << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return propagate ^ (carry << 1);
  endfunction

  // --------------------------------------------------------------------------
  // Command kinds from the ring bridge
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;

endpackage
