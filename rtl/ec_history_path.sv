// ============================================================================
// ec_history_path.sv : history selects, sample window and shadow window
// ============================================================================

module ec_history_path
  import ec_pkg::*;
(
  input  logic                                clk,

  // read registers of the history macros
  input  logic [LINES-1:0][WORD_BITS-1:0]     history_word,

  // filter side
  input  logic [LINE_BITS-1:0]                filter_select_line,
  input  logic                                shadow_write,
  input  logic [2:0]                          shadow_word,
  input  logic                                window_load,
  input  logic                                window_feed_high,
  output logic [LANES-1:0][SAMPLE_BITS-1:0]   window,

  // update side
  input  logic [LINE_BITS-1:0]                update_select_line,
  output logic [1:0][SAMPLE_BITS-1:0]         update_select
);

  localparam int HALF = WORD_BITS / 2;

  // ==========================================================================
  // Four-way line selects (edge 3)
  // ==========================================================================

  // Each half-word holds a sample sign-extended from 12 bits, so only the
  // 12 low bits of each half are selected.
  logic [LINES-1:0][1:0][SAMPLE_BITS-1:0] history_sample;
  logic [SAMPLE_BITS-1:0]                 select_low;
  logic [SAMPLE_BITS-1:0]                 select_high;

  for (genvar line = 0; line < LINES; line++) begin : gen_sample
    assign history_sample[line][0] = history_word[line][SAMPLE_BITS-1:0];
    assign history_sample[line][1] = history_word[line][HALF +: SAMPLE_BITS];
  end

  always_ff @(posedge clk) begin
    {select_high, select_low} <= history_sample[filter_select_line];
    update_select             <= history_sample[update_select_line];
  end

  // ==========================================================================
  // Half-word hold register of lane 0 (edge 4)
  // ==========================================================================

  // Loaded every cycle: the even sample of a word is used exactly one
  // cycle after its odd partner.
  logic [SAMPLE_BITS-1:0] hold;

  always_ff @(posedge clk) begin
    hold <= select_low;
  end

  // ==========================================================================
  // Shadow window of the next line-block
  // ==========================================================================

  logic [LANES-1:0][SAMPLE_BITS-1:0] shadow;

  for (genvar word = 0; word < LANES / 2; word++) begin : gen_shadow
    always_ff @(posedge clk) begin
      if (shadow_write && shadow_word == 3'(word)) begin
        shadow[2*word]     <= select_low;
        shadow[2*word + 1] <= select_high;
      end
    end
  end

  // ==========================================================================
  // Sample window, lane operand registers (edge 5)
  // ==========================================================================

  // Lane i holds x[16b + i - t] at tap t, so the window moves one lane
  // per tap and lane 0 takes the next older sample.
  always_ff @(posedge clk) begin
    if (window_load) begin
      window <= shadow;
    end else begin
      window[0] <= window_feed_high ? select_high : hold;
      for (int lane = 1; lane < LANES; lane++) begin
        window[lane] <= window[lane - 1];
      end
    end
  end

endmodule
