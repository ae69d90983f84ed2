// ============================================================================
// ec_mac_lane.sv : filter multiply-accumulate lane
// ============================================================================

module ec_mac_lane
  import ec_pkg::*;
(
  input  logic                               clk,
  input  logic [COEF_BITS-1:0]               broadcast,
  input  logic [SAMPLE_BITS-1:0]             sample,
  input  logic                               accumulate_first,
  output logic [RESULT_BITS-1:0]             result
);

  // ==========================================================================
  // Lane operand register (edge 5)
  // ==========================================================================

  logic [COEF_BITS-1:0] coef_operand;

  always_ff @(posedge clk) begin
    coef_operand <= broadcast;
  end

  // ==========================================================================
  // Partial-product register in carry-save form (edge 6)
  // ==========================================================================

  logic [1:0][PRODUCT_BITS-1:0] partial_rows;
  logic [PRODUCT_BITS-1:0]      partial_sum;
  logic [PRODUCT_BITS-1:0]      partial_carry;

  assign partial_rows = carry_save_product(coef_operand, sample);

  // A row of half adders turns the two rows into propagate and generate
  // bits, so the next stage starts its carry network at once.
  always_ff @(posedge clk) begin
    partial_sum   <= partial_rows[0] ^ partial_rows[1];
    partial_carry <= partial_rows[0] & partial_rows[1];
  end

  // ==========================================================================
  // Product register (edge 7)
  // ==========================================================================

  (* keep *) logic [ADDER_BITS-1:0] product_group;
  logic [PRODUCT_BITS-1:0]          product;

  assign product_group = group_generate(ADDER_BITS'(partial_sum), ADDER_BITS'(partial_carry));

  always_ff @(posedge clk) begin
    product <= PRODUCT_BITS'(group_sum(ADDER_BITS'(partial_sum), product_group));
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic [ACCUMULATOR_BITS-1:0]      product_extended;
  logic [ACCUMULATOR_BITS-1:0]      accumulator;
  logic [ACCUMULATOR_BITS-1:0]      accumulator_propagate;
  (* keep *) logic [ADDER_BITS-1:0] accumulator_group;

  assign product_extended      = {{(ACCUMULATOR_BITS - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  assign accumulator_propagate = accumulator ^ product_extended;
  assign accumulator_group     = group_generate(accumulator_propagate, accumulator & product_extended);

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator <= product_extended;
    end else begin
      accumulator <= group_sum(accumulator_propagate, accumulator_group);
    end
  end

  // y[35:10] is all the rounding needs
  assign result = accumulator[ACCUMULATOR_BITS-1 -: RESULT_BITS];

endmodule
