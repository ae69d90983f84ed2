// ============================================================================
// ec_mem_port.sv : port-0 arbiter and registers of one SRAM
// ============================================================================

module ec_mem_port
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // main access, decided by the scheduler
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [ADDRESS_BITS-1:0] access_address,
  input  logic [WORD_BITS-1:0]    access_data,

  // fill writes in free cycles
  input  logic                    fill_valid,
  input  logic [ADDRESS_BITS-1:0] fill_address,
  input  logic [WORD_BITS-1:0]    fill_data,
  input  logic [MASK_BITS-1:0]    fill_mask,
  output logic                    fill_taken,

  // macro pins
  output logic                    chip_select_n,
  output logic                    write_enable_n,
  output logic [MASK_BITS-1:0]    write_mask,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [WORD_BITS-1:0]    write_data,
  input  logic [WORD_BITS-1:0]    sram_data,

  output logic [WORD_BITS-1:0]    read_data
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  assign fill_taken = fill_valid & ~access_valid;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select_n  <= 1'b1;
      write_enable_n <= 1'b1;
    end else begin
      chip_select_n  <= ~(access_valid | fill_valid);
      write_enable_n <= access_valid & ~access_write;
    end
  end

  // --------------------------------------------------------------------------
  // Address and data registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (access_valid) begin
      address    <= access_address;
      write_data <= access_data;
      write_mask <= {MASK_BITS{1'b1}};
    end else begin
      address    <= fill_address;
      write_data <= fill_data;
      write_mask <= fill_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Loaded every cycle: each user takes the word exactly two edges after
  // its address, so no enable is needed.
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
