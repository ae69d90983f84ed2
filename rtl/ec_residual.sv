// ============================================================================
// ec_residual.sv : residual computation, buffers and output stream
// ============================================================================

module ec_residual
  import ec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LINES-1:0]                      line_clock,

  // filter results
  input  logic                                  capture,
  input  logic [LINE_BITS-1:0]                  capture_line,
  input  logic                                  capture_bank,
  input  logic [LANES-1:0][RESULT_BITS-1:0]     result,

  // receive buffers
  output logic                                  receive_bank,
  output logic [INDEX_BITS-1:0]                 receive_index,
  input  logic [LINES-1:0][RECEIVE_BITS-1:0]    receive_word,

  // residual buffers
  output logic [LINES-1:0]                      buffer_write,
  output logic                                  block_done,
  output logic [LINE_BITS-1:0]                  block_done_line,
  output logic                                  buffer_free,
  output logic [LINE_BITS-1:0]                  buffer_free_line,

  // correlator read
  input  logic [LINE_BITS-1:0]                  update_line,
  input  logic [INDEX_BITS-1:0]                 update_index,
  output logic [RECEIVE_BITS-1:0]               update_residual,

  // residual stream
  output logic                                  res_valid,
  input  logic                                  res_ready,
  output logic [LINE_BITS-1:0]                  res_line,
  output logic [RECEIVE_BITS-1:0]               res_data
);

  localparam int ROUNDED_BITS = RESULT_BITS - 1;
  localparam int ERROR_BITS   = ROUNDED_BITS + 1;
  localparam int ORDER_DEPTH  = LINES;
  localparam int POINTER_BITS = $clog2(ORDER_DEPTH);

  // ==========================================================================
  // Result shift register
  // ==========================================================================

  // Holds y[35:10] of every lane, taken in one cycle so the lanes can start
  // the next line-block, and then shifted out one sample per cycle.
  logic [LANES-1:0][RESULT_BITS-1:0] result_hold;

  always_ff @(posedge clk) begin
    if (capture) begin
      result_hold <= result;
    end else begin
      result_hold <= {RESULT_BITS'(0), result_hold[LANES-1:1]};
    end
  end

  // ==========================================================================
  // Rounding stage
  // ==========================================================================

  logic                    run_active;
  logic [LINE_BITS-1:0]    run_line;
  logic                    run_bank;
  logic [INDEX_BITS-1:0]   run_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_index  <= '0;
    end else if (capture) begin
      run_active <= 1'b1;
      run_index  <= '0;
    end else if (run_active) begin
      run_active <= run_index != '1;
      run_index  <= run_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      run_line <= capture_line;
      run_bank <= capture_bank;
    end
  end

  assign receive_bank  = run_bank;
  assign receive_index = run_index;

  // (y + 2^10) >>> 11 = y[35:11] + y[10]
  logic                           round_valid;
  logic [LINE_BITS-1:0]           round_line;
  logic [INDEX_BITS-1:0]          round_index;
  logic [ROUNDED_BITS-1:0]        rounded;
  logic [RECEIVE_BITS-1:0]        received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= run_active;
    end
  end

  always_ff @(posedge clk) begin
    round_line  <= run_line;
    round_index <= run_index;
    rounded     <= result_hold[0][RESULT_BITS-1:1] + ROUNDED_BITS'(result_hold[0][0]);
    received    <= receive_word[run_line];
  end

  // ==========================================================================
  // Subtract and saturate
  // ==========================================================================

  logic [ERROR_BITS-1:0]            received_extended;
  logic [ERROR_BITS-1:0]            rounded_negated;
  logic [ERROR_BITS-1:0]            error_propagate;
  (* keep *) logic [ADDER_BITS-1:0] error_group;
  logic [ERROR_BITS-1:0]            error;
  logic [RECEIVE_BITS-1:0]          saturated;

  // d - r is formed as d + ~r + 1, with the one in the lowest generate bit
  // of a row that is one bit longer.
  assign received_extended = {{(ERROR_BITS - RECEIVE_BITS){received[RECEIVE_BITS-1]}}, received};
  assign rounded_negated   = ~{rounded[ROUNDED_BITS-1], rounded};
  assign error_propagate   = received_extended ^ rounded_negated;
  assign error_group       = group_generate({(ADDER_BITS - 1)'(error_propagate), 1'b0},
                                            {(ADDER_BITS - 1)'(received_extended & rounded_negated), 1'b1});
  assign error             = ERROR_BITS'(group_sum({(ADDER_BITS - 1)'(error_propagate), 1'b0}, error_group) >> 1);

  always_comb begin
    if (error[ERROR_BITS-1:RECEIVE_BITS-1] == '0 || error[ERROR_BITS-1:RECEIVE_BITS-1] == '1) begin
      saturated = error[RECEIVE_BITS-1:0];
    end else begin
      saturated = {error[ERROR_BITS-1], {(RECEIVE_BITS-1){~error[ERROR_BITS-1]}}};
    end
  end

  // ==========================================================================
  // Residual register
  // ==========================================================================

  // The saturated residual is registered before it fans out to the 64 words
  // of the residual buffers.
  logic                    residual_valid;
  logic [LINE_BITS-1:0]    residual_line;
  logic [INDEX_BITS-1:0]   residual_index;
  logic [RECEIVE_BITS-1:0] residual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    residual_line  <= round_line;
    residual_index <= round_index;
    residual       <= saturated;
  end

  // ==========================================================================
  // Residual buffers, one per line behind its clock gate
  // ==========================================================================

  logic [LINES-1:0][BLOCK-1:0][RECEIVE_BITS-1:0] buffer;

  for (genvar line = 0; line < LINES; line++) begin : gen_buffer
    logic [BLOCK-1:0][RECEIVE_BITS-1:0] word;

    assign buffer_write[line] = residual_valid && residual_line == LINE_BITS'(line);
    assign buffer[line]       = word;

    always_ff @(posedge line_clock[line]) begin
      for (int index = 0; index < BLOCK; index++) begin
        if (buffer_write[line] && residual_index == INDEX_BITS'(index)) begin
          word[index] <= residual;
        end
      end
    end
  end

  assign update_residual = buffer[update_line][update_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= residual_valid && residual_index == '1;
    end
  end

  always_ff @(posedge clk) begin
    block_done_line <= residual_line;
  end

  // ==========================================================================
  // Output order
  // ==========================================================================

  // Line-blocks leave in the order of their first residual.
  logic [ORDER_DEPTH-1:0][LINE_BITS-1:0] order_line;
  logic [POINTER_BITS-1:0]               order_write;
  logic [POINTER_BITS-1:0]               order_read;
  logic [POINTER_BITS:0]                 order_count;
  logic                                  order_push;
  logic                                  order_pop;
  logic [INDEX_BITS-1:0]                 read_index;
  logic                                  offer_valid;
  logic                                  offer_taken;
  logic [LINE_BITS-1:0]                  offer_line;
  logic [RECEIVE_BITS-1:0]               offer_data;
  logic                                  skid_valid;

  assign order_push  = residual_valid && residual_index == '0;
  assign offer_valid = order_count != '0;
  assign offer_line  = order_line[order_read];
  assign offer_data  = buffer[offer_line][read_index];
  assign offer_taken = offer_valid & ~skid_valid;
  assign order_pop   = offer_taken && read_index == '1;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_line[order_write] <= residual_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      read_index  <= '0;
      buffer_free <= 1'b0;
    end else begin
      order_write <= order_write + POINTER_BITS'(order_push);
      order_read  <= order_read + POINTER_BITS'(order_pop);
      order_count <= order_count + (POINTER_BITS + 1)'(order_push) - (POINTER_BITS + 1)'(order_pop);
      read_index  <= read_index + INDEX_BITS'(offer_taken);
      buffer_free <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    buffer_free_line <= offer_line;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The skid register takes the offered word while the output is held, so
  // the offer side depends on registers only. res_ready reaches the output
  // registers through a single gate.
  logic                    output_load;
  logic [LINE_BITS-1:0]    skid_line;
  logic [RECEIVE_BITS-1:0] skid_data;

  assign output_load = res_ready | ~res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        res_valid <= skid_valid | offer_valid;
      end
      skid_valid <= ~output_load & (skid_valid | offer_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      res_line <= skid_valid ? skid_line : offer_line;
      res_data <= skid_valid ? skid_data : offer_data;
    end
    if (!skid_valid) begin
      skid_line <= offer_line;
      skid_data <= offer_data;
    end
  end

endmodule
