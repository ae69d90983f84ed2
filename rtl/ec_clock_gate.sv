// ============================================================================
// ec_clock_gate.sv : latch-based clock gate cell
// ============================================================================

module ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // Kit cell instead of a behavioural latch, because RTL and gate-level
  // simulation disagree on the latch timing.
  sky130_fd_sc_hd__sdlclkp_4 gate_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gclk)
  );

endmodule
