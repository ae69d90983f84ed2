// ============================================================================
// ec_correlator.sv : block-LMS gradient and coefficient update
// ============================================================================

module ec_correlator
  import ec_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // update requests, one per adapting line-block
  input  logic                                 update_request,
  input  logic [LINE_BITS-1:0]                 update_line,
  input  logic [WRAP_BITS-1:0]                 update_block,
  input  logic [STEP_BITS-1:0]                 update_step,
  output logic                                 update_done,
  output logic [LINE_BITS-1:0]                 update_done_line,

  // history reads
  output logic                                 history_valid,
  output logic [LINE_BITS-1:0]                 history_line,
  output logic [ADDRESS_BITS-1:0]              history_address,
  output logic [LINE_BITS-1:0]                 history_select_line,
  input  logic [1:0][SAMPLE_BITS-1:0]          history_select,

  // residuals of the line-block
  output logic [LINE_BITS-1:0]                 residual_line,
  output logic [INDEX_BITS-1:0]                residual_index,
  input  logic [RECEIVE_BITS-1:0]              residual,

  // coefficient read-modify-write
  output logic                                 coef_valid,
  output logic                                 coef_write,
  output logic [LINE_BITS-1:0]                 coef_line,
  output logic [ADDRESS_BITS-1:0]              coef_address,
  output logic [WORD_BITS-1:0]                 coef_data,
  output logic [LINE_BITS-1:0]                 coef_select_line,
  input  logic [WORD_BITS-1:0]                 coef_select
);

  localparam int QUARTER           = TAPS / 4;
  localparam int GROUP_COUNT       = QUARTER / CORRELATORS;
  localparam int GROUP_BITS        = $clog2(GROUP_COUNT);
  localparam int PARTIAL_LOW_BITS  = RECEIVE_BITS + LOW_BITS + 1;
  localparam int PARTIAL_HIGH_BITS = RECEIVE_BITS + HIGH_BITS;
  localparam int QUEUE_DEPTH       = LINES;
  localparam int POINTER_BITS      = $clog2(QUEUE_DEPTH);

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0] queue_line;
  logic [QUEUE_DEPTH-1:0][WRAP_BITS-1:0] queue_block;
  logic [QUEUE_DEPTH-1:0][STEP_BITS-1:0] queue_step;
  logic [POINTER_BITS-1:0]               write_pointer;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [POINTER_BITS:0]                 queue_count;
  logic                                  queue_pop;

  always_ff @(posedge clk) begin
    if (update_request) begin
      queue_line[write_pointer]  <= update_line;
      queue_block[write_pointer] <= update_block;
      queue_step[write_pointer]  <= update_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(update_request);
      read_pointer  <= read_pointer + POINTER_BITS'(queue_pop);
      queue_count   <= queue_count + (POINTER_BITS + 1)'(update_request) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  // Every 16 cycles a group of four taps k0 .. k0+3 enters the lanes. A
  // group is "next" while its operands are fetched, "current" while its
  // products are formed and "previous" while its taps are rewritten.
  logic [INDEX_BITS-1:0] phase;
  logic                  slot_end;

  assign slot_end = &phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                    sequence_active;
  logic [GROUP_BITS-1:0]   sequence_group;
  logic [LINE_BITS-1:0]    sequence_line;
  logic [ADDRESS_BITS-1:0] sequence_base;
  logic [ADDRESS_BITS-1:0] sequence_tap;
  logic [STEP_BITS-1:0]    sequence_step;
  logic [WRAP_BITS-1:0]    head_block;
  logic [ADDRESS_BITS-1:0] first_tap;
  logic [ADDRESS_BITS-1:0] first_base;

  // Group j of block b covers taps k0 = 64 (b mod 4) + 4j, and its samples
  // start at word (16b - k0) / 2.
  assign head_block = queue_block[read_pointer];
  assign first_tap  = ADDRESS_BITS'(head_block[1:0]) * ADDRESS_BITS'(QUARTER);
  assign first_base = ADDRESS_BITS'(head_block) * ADDRESS_BITS'(BLOCK / 2) - (first_tap >> 1);
  assign queue_pop  = slot_end & ~sequence_active & (queue_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
    end else if (slot_end) begin
      sequence_active <= sequence_active ? sequence_group != '1 : queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      sequence_group <= GROUP_BITS'(1);
      sequence_line  <= queue_line[read_pointer];
      sequence_base  <= first_base - ADDRESS_BITS'(2);
      sequence_tap   <= first_tap + ADDRESS_BITS'(CORRELATORS);
      sequence_step  <= queue_step[read_pointer];
    end else if (slot_end && sequence_active) begin
      sequence_group <= sequence_group + 1'b1;
      sequence_base  <= sequence_base - ADDRESS_BITS'(2);
      sequence_tap   <= sequence_tap + ADDRESS_BITS'(CORRELATORS);
    end
  end

  // --------------------------------------------------------------------------
  // Group descriptors: next, current and previous
  // --------------------------------------------------------------------------

  logic                    next_valid;
  logic                    next_last;
  logic [LINE_BITS-1:0]    next_line;
  logic [ADDRESS_BITS-1:0] next_base;
  logic [ADDRESS_BITS-1:0] next_tap;
  logic [STEP_BITS-1:0]    next_step;
  logic                    current_valid;
  logic [LINE_BITS-1:0]    current_line;
  logic [ADDRESS_BITS-1:0] current_base;
  logic                    previous_valid;
  logic                    previous_last;
  logic [LINE_BITS-1:0]    previous_line;
  logic [ADDRESS_BITS-1:0] previous_tap;
  logic [STEP_BITS-1:0]    previous_step;
  logic                    current_last;
  logic [ADDRESS_BITS-1:0] current_tap;
  logic [STEP_BITS-1:0]    current_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid     <= 1'b0;
      current_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else if (slot_end) begin
      next_valid     <= sequence_active | queue_pop;
      current_valid  <= next_valid;
      previous_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      if (sequence_active) begin
        next_last <= &sequence_group;
        next_line <= sequence_line;
        next_base <= sequence_base;
        next_tap  <= sequence_tap;
        next_step <= sequence_step;
      end else begin
        next_last <= 1'b0;
        next_line <= queue_line[read_pointer];
        next_base <= first_base;
        next_tap  <= first_tap;
        next_step <= queue_step[read_pointer];
      end
      current_last  <= next_last;
      current_line  <= next_line;
      current_base  <= next_base;
      current_tap   <= next_tap;
      current_step  <= next_step;
      previous_last <= current_last;
      previous_line <= current_line;
      previous_tap  <= current_tap;
      previous_step <= current_step;
    end
  end

  // ==========================================================================
  // History reads
  // ==========================================================================

  // Current group: words base+2 .. base+7 at even phases 0 .. 10.
  // Next group: words base, base+1 at phases 12, 14 and its shadow words
  // base-2, base-1, base at phases 1, 3, 5.
  logic feed_current;
  logic feed_next;
  logic shadow_read;

  assign feed_current = current_valid && !phase[0] && phase <= 4'd10;
  assign feed_next    = next_valid && (phase == 4'd12 || phase == 4'd14);
  assign shadow_read  = next_valid && (phase == 4'd1 || phase == 4'd3 || phase == 4'd5);

  assign history_valid   = feed_current | feed_next | shadow_read;
  assign history_line    = feed_current ? current_line : next_line;
  assign history_address = feed_current ? current_base + ADDRESS_BITS'(2) + ADDRESS_BITS'(phase[3:1])
                         : feed_next    ? next_base + ADDRESS_BITS'(phase[1])
                         :                next_base - ADDRESS_BITS'(2) + ADDRESS_BITS'(phase[2:1]);

  // select three cycles after the read: odd phases carry current words
  assign history_select_line = (phase[0] && !slot_end) ? current_line : next_line;

  // ==========================================================================
  // Sample window and shadow
  // ==========================================================================

  logic [SAMPLE_BITS-1:0]                  select_low;
  logic [SAMPLE_BITS-1:0]                  select_high;
  logic [SAMPLE_BITS-1:0]                  hold;
  logic [CORRELATORS-1:0][SAMPLE_BITS-1:0] shadow;
  logic [CORRELATORS-1:0][SAMPLE_BITS-1:0] window;

  assign select_low  = history_select[0];
  assign select_high = history_select[1];

  // Lane m works on tap k0 + m and holds x[16b + i - k0 - m] at product i,
  // so the window moves one lane per cycle and lane 0 takes the next newer
  // sample, the odd one from the hold register.
  always_ff @(posedge clk) begin
    hold <= select_high;

    case (phase)
      4'd5: shadow[3] <= select_high;
      4'd7: begin
        shadow[1] <= select_high;
        shadow[2] <= select_low;
      end
      4'd9: shadow[0] <= select_low;
      default: ;
    endcase

    if (phase == '0) begin
      window <= shadow;
    end else begin
      window[0] <= phase[0] ? hold : select_low;
      for (int lane = 1; lane < CORRELATORS; lane++) begin
        window[lane] <= window[lane - 1];
      end
    end
  end

  // ==========================================================================
  // Residual broadcast register
  // ==========================================================================

  logic signed [RECEIVE_BITS-1:0] residual_operand;

  assign residual_line  = current_line;
  assign residual_index = phase;

  always_ff @(posedge clk) begin
    residual_operand <= residual;
  end

  // ==========================================================================
  // Correlator lanes
  // ==========================================================================

  logic [CORRELATORS-1:0][GRADIENT_BITS-1:0] sum;

  for (genvar lane = 0; lane < CORRELATORS; lane++) begin : gen_lane
    logic signed [LOW_BITS:0]            sample_low;
    logic signed [HIGH_BITS-1:0]         sample_high;
    logic signed [PARTIAL_LOW_BITS-1:0]  product_low;
    logic signed [PARTIAL_HIGH_BITS-1:0] product_high;
    logic signed [PARTIAL_LOW_BITS-1:0]  partial_low;
    logic signed [PARTIAL_HIGH_BITS-1:0] partial_high;
    logic signed [PRODUCT_BITS-1:0]      product_sum;
    logic        [PRODUCT_BITS-1:0]      product;
    logic        [GRADIENT_BITS-1:0]     product_extended;

    assign sample_low   = {1'b0, window[lane][LOW_BITS-1:0]};
    assign sample_high  = window[lane][SAMPLE_BITS-1:LOW_BITS];
    assign product_low  = residual_operand * sample_low;
    assign product_high = residual_operand * sample_high;
    assign product_sum  = (PRODUCT_BITS'(partial_high) <<< LOW_BITS) + PRODUCT_BITS'(partial_low);

    assign product_extended = {{(GRADIENT_BITS - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};

    always_ff @(posedge clk) begin
      partial_low  <= product_low;
      partial_high <= product_high;
      product      <= product_sum;
      if (phase == 4'd3) begin
        sum[lane] <= product_extended;
      end else begin
        sum[lane] <= sum[lane] + product_extended;
      end
    end
  end

  // ==========================================================================
  // Coefficient update of the previous group
  // ==========================================================================

  // Phase 3: gradients captured. Phases 2-5: reads of taps k0 .. k0+3.
  // Phases 4-7: gradient plus rounding. Phases 5-8: shift by the step.
  // Phases 6-9: writes of the saturated sums.
  logic [CORRELATORS-1:0][GRADIENT_BITS-1:0] gradient;
  logic [GRADIENT_BITS:0]                    rounded;
  logic [GRADIENT_BITS-1:0]                  shifted;
  logic [GRADIENT_BITS:0]                    round_constant;
  logic [1:0]                                round_lane;
  logic [GRADIENT_BITS:0]                    coef_sum;
  logic                                      coef_read;
  logic [1:0]                                coef_lane;

  assign round_lane     = 2'(phase - 4'd4);
  assign round_constant = (previous_step == '0) ? '0 : (GRADIENT_BITS + 1)'(1) << (previous_step - 1'b1);

  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      gradient <= sum;
    end
    rounded <= {gradient[round_lane][GRADIENT_BITS-1], gradient[round_lane]} + round_constant;
    shifted <= GRADIENT_BITS'($signed(rounded) >>> previous_step);
  end

  assign coef_sum = {coef_select[WORD_BITS-1], coef_select} + {shifted[GRADIENT_BITS-1], shifted};

  assign coef_read        = previous_valid && phase >= 4'd2 && phase <= 4'd5;
  assign coef_write       = previous_valid && phase >= 4'd6 && phase <= 4'd9;
  assign coef_valid       = coef_read | coef_write;
  assign coef_line        = previous_line;
  assign coef_lane        = phase[1:0] - 2'd2;
  assign coef_address     = previous_tap + ADDRESS_BITS'(coef_lane);
  assign coef_select_line = previous_line;

  always_comb begin
    if (coef_sum[GRADIENT_BITS] != coef_sum[GRADIENT_BITS-1]) begin
      coef_data = {coef_sum[GRADIENT_BITS], {(GRADIENT_BITS-1){~coef_sum[GRADIENT_BITS]}}};
    end else begin
      coef_data = coef_sum[GRADIENT_BITS-1:0];
    end
  end

  assign update_done      = previous_valid && previous_last && phase == 4'd9;
  assign update_done_line = previous_line;

endmodule
