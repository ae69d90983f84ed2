// ============================================================================
// ec_sram.sv : one SRAM macro with port 1 tied off
// ============================================================================

module ec_sram
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    chip_select_n,
  input  logic                    write_enable_n,
  input  logic [MASK_BITS-1:0]    write_mask,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WORD_BITS-1:0]    write_data,
  output logic [WORD_BITS-1:0]    read_data
);

  // Port 1 is never used, so it is held deselected with its clock low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] spare_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ({ADDRESS_BITS{1'b0}}),
    .dout1  (spare_data)
  );

endmodule
