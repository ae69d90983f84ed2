// ============================================================================
// ec_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module ec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stage;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  // test bypass so the port controls every flop reset during scan
  assign rst_n_out = test_mode ? rst_n_in : stage;

endmodule
