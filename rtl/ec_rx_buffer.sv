// ============================================================================
// ec_rx_buffer.sv : double-buffered receive block of one line
// ============================================================================

module ec_rx_buffer
  import ec_pkg::*;
(
  input  logic                    clk,

  input  logic                    write,
  input  logic [INDEX_BITS:0]     write_position,
  input  logic [RECEIVE_BITS-1:0] write_data,

  input  logic                    read_bank,
  input  logic [INDEX_BITS-1:0]   read_index,
  output logic [RECEIVE_BITS-1:0] read_data
);

  logic [RECEIVE_BITS-1:0] sample [2*BLOCK];

  // --------------------------------------------------------------------------
  // Two blocks of N samples
  // --------------------------------------------------------------------------

  for (genvar position = 0; position < 2 * BLOCK; position++) begin : gen_sample
    always_ff @(posedge clk) begin
      if (write && write_position == (INDEX_BITS + 1)'(position)) begin
        sample[position] <= write_data;
      end
    end
  end

  assign read_data = sample[{read_bank, read_index}];

endmodule
