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

  localparam int QUARTER      = TAPS / 4;
  localparam int GROUP_COUNT  = QUARTER / CORRELATORS;
  localparam int GROUP_BITS   = $clog2(GROUP_COUNT);
  localparam int QUEUE_DEPTH  = LINES;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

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
    logic [1:0][PRODUCT_BITS-1:0]     partial_rows;
    logic [PRODUCT_BITS-1:0]          partial_sum;
    logic [PRODUCT_BITS-1:0]          partial_carry;
    (* keep *) logic [ADDER_BITS-1:0] product_group;
    logic [PRODUCT_BITS-1:0]          product;
    logic [GRADIENT_BITS-1:0]         product_extended;
    logic [GRADIENT_BITS-1:0]         sum_propagate;
    (* keep *) logic [ADDER_BITS-1:0] sum_group;
    logic [GRADIENT_BITS-1:0]         sum_total;

    // multiply, carry-save rows
    assign partial_rows = carry_save_product(residual_operand, window[lane]);

    // product
    assign product_group = group_generate(ADDER_BITS'(partial_sum), ADDER_BITS'(partial_carry));

    // accumulate
    assign product_extended = {{(GRADIENT_BITS - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
    assign sum_propagate    = sum[lane] ^ product_extended;
    assign sum_group        = group_generate(ADDER_BITS'(sum_propagate),
                                             ADDER_BITS'(sum[lane] & product_extended));
    assign sum_total        = GRADIENT_BITS'(group_sum(ADDER_BITS'(sum_propagate), sum_group));

    always_ff @(posedge clk) begin
      partial_sum   <= partial_rows[0] ^ partial_rows[1];
      partial_carry <= partial_rows[0] & partial_rows[1];
      product       <= PRODUCT_BITS'(group_sum(ADDER_BITS'(partial_sum), product_group));
      if (phase == 4'd3) begin
        sum[lane] <= product_extended;
      end else begin
        sum[lane] <= sum_total;
      end
    end
  end

  // ==========================================================================
  // Coefficient update of the previous group
  // ==========================================================================

  // Phase 3: gradients captured. Phases 2-5: reads of taps k0 .. k0+3.
  // Phases 4-7: gradient plus rounding. Phases 5-8: shift by the step.
  // Phases 6-9: sum and saturation. Phases 7-10: writes.
  logic [CORRELATORS-1:0][GRADIENT_BITS-1:0] gradient;
  logic [GRADIENT_BITS:0]                    gradient_selected;
  logic [GRADIENT_BITS:0]                    round_constant;
  logic [GRADIENT_BITS:0]                    round_propagate;
  (* keep *) logic [ADDER_BITS-1:0]          round_group;
  logic [1:0]                                round_lane;
  logic [GRADIENT_BITS:0]                    rounded;
  logic [GRADIENT_BITS-1:0]                  shifted;

  assign round_lane        = 2'(phase - 4'd4);
  assign gradient_selected = {gradient[round_lane][GRADIENT_BITS-1], gradient[round_lane]};
  assign round_constant    = (previous_step == '0) ? '0 : (GRADIENT_BITS + 1)'(1) << (previous_step - 1'b1);
  assign round_propagate   = gradient_selected ^ round_constant;
  assign round_group       = group_generate(ADDER_BITS'(round_propagate),
                                            ADDER_BITS'(gradient_selected & round_constant));

  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      gradient <= sum;
    end
    rounded <= (GRADIENT_BITS + 1)'(group_sum(ADDER_BITS'(round_propagate), round_group));
    shifted <= GRADIENT_BITS'($signed(rounded) >>> previous_step);
  end

  // --------------------------------------------------------------------------
  // New coefficient
  // --------------------------------------------------------------------------

  logic [GRADIENT_BITS:0]           coef_extended;
  logic [GRADIENT_BITS:0]           shifted_extended;
  logic [GRADIENT_BITS:0]           coef_propagate;
  (* keep *) logic [ADDER_BITS-1:0] coef_group;
  logic [GRADIENT_BITS:0]           coef_sum;
  logic [WORD_BITS-1:0]             coef_saturated;

  assign coef_extended    = {coef_select[WORD_BITS-1], coef_select};
  assign shifted_extended = {shifted[GRADIENT_BITS-1], shifted};
  assign coef_propagate   = coef_extended ^ shifted_extended;
  assign coef_group       = group_generate(ADDER_BITS'(coef_propagate),
                                            ADDER_BITS'(coef_extended & shifted_extended));
  assign coef_sum         = (GRADIENT_BITS + 1)'(group_sum(ADDER_BITS'(coef_propagate), coef_group));

  always_comb begin
    if (coef_sum[GRADIENT_BITS] != coef_sum[GRADIENT_BITS-1]) begin
      coef_saturated = {coef_sum[GRADIENT_BITS], {(GRADIENT_BITS-1){~coef_sum[GRADIENT_BITS]}}};
    end else begin
      coef_saturated = coef_sum[GRADIENT_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Reads and registered writes
  // --------------------------------------------------------------------------

  // Each write leaves one cycle after its sum, from registers, so the adder
  // and saturation do not share a cycle with the port muxes.
  logic                    coef_read;
  logic [1:0]              coef_lane;
  logic [ADDRESS_BITS-1:0] lane_address;
  logic                    write_pending;
  logic [ADDRESS_BITS-1:0] write_address;

  assign coef_read    = previous_valid && phase >= 4'd2 && phase <= 4'd5;
  assign coef_lane    = phase[1:0] - 2'd2;
  assign lane_address = previous_tap + ADDRESS_BITS'(coef_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= previous_valid && phase >= 4'd6 && phase <= 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= lane_address;
    coef_data     <= coef_saturated;
  end

  assign coef_write       = write_pending;
  assign coef_valid       = coef_read | write_pending;
  assign coef_line        = previous_line;
  assign coef_address     = write_pending ? write_address : lane_address;
  assign coef_select_line = previous_line;

  assign update_done      = previous_valid && previous_last && phase == 4'd10;
  assign update_done_line = previous_line;

endmodule
