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

  localparam int PARTIAL_LOW_BITS  = COEF_BITS + LOW_BITS + 1;
  localparam int PARTIAL_HIGH_BITS = COEF_BITS + HIGH_BITS;

  // ==========================================================================
  // Lane operand register (edge 5)
  // ==========================================================================

  logic signed [COEF_BITS-1:0] coef_operand;

  always_ff @(posedge clk) begin
    coef_operand <= broadcast;
  end

  // ==========================================================================
  // Partial-product register (edge 6)
  // ==========================================================================

  // The sample is split into an unsigned low part and a signed high part,
  // and each half-product is formed in this stage.
  logic signed [LOW_BITS:0]            sample_low;
  logic signed [HIGH_BITS-1:0]         sample_high;
  logic signed [PARTIAL_LOW_BITS-1:0]  product_low;
  logic signed [PARTIAL_HIGH_BITS-1:0] product_high;
  logic signed [PARTIAL_LOW_BITS-1:0]  partial_low;
  logic signed [PARTIAL_HIGH_BITS-1:0] partial_high;

  assign sample_low   = {1'b0, sample[LOW_BITS-1:0]};
  assign sample_high  = sample[SAMPLE_BITS-1:LOW_BITS];
  assign product_low  = coef_operand * sample_low;
  assign product_high = coef_operand * sample_high;

  always_ff @(posedge clk) begin
    partial_low  <= product_low;
    partial_high <= product_high;
  end

  // ==========================================================================
  // Product register (edge 7)
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] product_sum;
  logic        [PRODUCT_BITS-1:0] product;

  assign product_sum = (PRODUCT_BITS'(partial_high) <<< LOW_BITS) + PRODUCT_BITS'(partial_low);

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic [ACCUMULATOR_BITS-1:0] product_extended;

  assign product_extended = {{(ACCUMULATOR_BITS - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};

  logic [ACCUMULATOR_BITS-1:0] accumulator;

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator <= product_extended;
    end else begin
      accumulator <= accumulator + product_extended;
    end
  end

  // y[35:10] is all the rounding needs
  assign result = accumulator[ACCUMULATOR_BITS-1 -: RESULT_BITS];

endmodule
