// ============================================================================
// ec_coef_path.sv : coefficient selects and broadcast registers
// ============================================================================

module ec_coef_path
  import ec_pkg::*;
(
  input  logic                               clk,

  // read registers of the coefficient macros (edge 2)
  input  logic [LINES-1:0][WORD_BITS-1:0]    coef_word,

  // filter
  input  logic [LINE_BITS-1:0]               filter_select_line,
  output logic [GROUPS-1:0][COEF_BITS-1:0]   broadcast,

  // update
  input  logic [LINE_BITS-1:0]               update_select_line,
  output logic [WORD_BITS-1:0]               update_select,

  // ring command read
  input  logic                               command_capture,
  input  logic [LINE_BITS-1:0]               command_line,
  output logic [WORD_BITS-1:0]               command_data
);

  // ==========================================================================
  // Filter coefficient
  // ==========================================================================

  // edge 3: four-way line select, top half of the word
  logic [COEF_BITS-1:0] filter_select;

  always_ff @(posedge clk) begin
    filter_select <= coef_word[filter_select_line][WORD_BITS-1 -: COEF_BITS];
  end

  // edge 4: one broadcast register per group of four lanes
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      broadcast[group] <= filter_select;
    end
  end

  // ==========================================================================
  // Update and command words
  // ==========================================================================

  always_ff @(posedge clk) begin
    update_select <= coef_word[update_select_line];
    if (command_capture) begin
      command_data <= coef_word[command_line];
    end
  end

endmodule
