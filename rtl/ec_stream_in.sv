// ============================================================================
// ec_stream_in.sv : transmit and receive stream input with memory clear
// ============================================================================

module ec_stream_in
  import ec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // transmit stream
  input  logic                                tx_valid,
  output logic                                tx_ready,
  input  logic [LINE_BITS-1:0]                tx_line,
  input  logic [SAMPLE_BITS-1:0]              tx_data,

  // receive stream
  input  logic                                rx_valid,
  output logic                                rx_ready,
  input  logic [LINE_BITS-1:0]                rx_line,
  input  logic [RECEIVE_BITS-1:0]             rx_data,

  // fill writes of all eight macros
  output logic                                clear_active,
  output logic                                clear_done,
  input  logic                                config_loaded,
  output logic [LINES-1:0]                    history_fill_valid,
  input  logic [LINES-1:0]                    history_fill_taken,
  output logic [ADDRESS_BITS-1:0]             fill_address,
  output logic [WORD_BITS-1:0]                fill_data,
  output logic [MASK_BITS-1:0]                fill_mask,

  // receive buffers
  output logic [LINES-1:0]                    receive_write,
  output logic [INDEX_BITS:0]                 receive_position,
  output logic [RECEIVE_BITS-1:0]             receive_data,

  // line-block accounting
  output logic [LINES-1:0]                    block_ready,
  input  logic [LINES-1:0]                    block_start,
  input  logic [LINES-1:0]                    block_retire,
  input  logic [LINES-1:0]                    history_release,
  input  logic [LINES-1:0]                    receive_consumed
);

  localparam int QUEUE_DEPTH   = 4;
  localparam int POINTER_BITS  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS    = POINTER_BITS + 1;
  localparam int POSITION_BITS = ADDRESS_BITS + 1;
  localparam int AHEAD_BITS    = $clog2(TAPS + 2);
  localparam int HELD_BITS     = INDEX_BITS + 2;

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic [ADDRESS_BITS-1:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 1'b1;
      clear_done    <= &clear_address;
    end
  end

  assign clear_active = ~clear_done;

  // ==========================================================================
  // Transmit stream
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                   tx_valid_in;
  logic                   tx_offered;
  logic [LINE_BITS-1:0]   tx_line_in;
  logic [SAMPLE_BITS-1:0] tx_data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_in <= 1'b0;
      tx_offered  <= 1'b0;
    end else begin
      tx_valid_in <= tx_valid;
      tx_offered  <= tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    tx_line_in <= tx_line;
    tx_data_in <= tx_data;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   tx_queue_line;
  logic [QUEUE_DEPTH-1:0][SAMPLE_BITS-1:0] tx_queue_data;
  logic [POINTER_BITS-1:0]                 tx_write_pointer;
  logic [POINTER_BITS-1:0]                 tx_read_pointer;
  logic [COUNT_BITS-1:0]                   tx_count;
  logic [COUNT_BITS-1:0]                   tx_count_next;
  logic                                    tx_push;
  logic                                    tx_pop;
  logic [LINE_BITS-1:0]                    tx_head_line;
  logic [SAMPLE_BITS-1:0]                  tx_head_data;

  assign tx_push       = tx_valid_in & tx_offered;
  assign tx_head_line  = tx_queue_line[tx_read_pointer];
  assign tx_head_data  = tx_queue_data[tx_read_pointer];
  assign tx_count_next = tx_count + COUNT_BITS'(tx_push) - COUNT_BITS'(tx_pop);

  always_ff @(posedge clk) begin
    if (tx_push) begin
      tx_queue_line[tx_write_pointer] <= tx_line_in;
      tx_queue_data[tx_write_pointer] <= tx_data_in;
    end
  end

  // Ready counts the word that may arrive at this edge as already queued,
  // so the queue never overflows although ready is a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_write_pointer <= '0;
      tx_read_pointer  <= '0;
      tx_count         <= '0;
      tx_ready         <= 1'b0;
    end else begin
      tx_write_pointer <= tx_write_pointer + POINTER_BITS'(tx_push);
      tx_read_pointer  <= tx_read_pointer + POINTER_BITS'(tx_pop);
      tx_count         <= tx_count_next;
      tx_ready         <= clear_done && config_loaded && (tx_count_next + COUNT_BITS'(tx_ready) < COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // History writes
  // --------------------------------------------------------------------------

  logic [LINES-1:0][POSITION_BITS-1:0] tx_position;
  logic [LINES-1:0][AHEAD_BITS-1:0]    tx_ahead;
  logic [LINES-1:0]                    tx_request;
  logic [LINES-1:0]                    tx_write;
  logic [POSITION_BITS-1:0]            tx_head_position;

  // Sample n of a line may overwrite sample n - 512 only once every pass
  // that reads it has finished, that is while n - 16 b_low <= 256.
  for (genvar line = 0; line < LINES; line++) begin : gen_tx_line
    assign tx_request[line] = tx_count != '0
                            && tx_head_line == LINE_BITS'(line)
                            && tx_ahead[line] <= AHEAD_BITS'(TAPS);
    assign tx_write[line]   = tx_request[line] & history_fill_taken[line];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_position[line] <= '0;
        tx_ahead[line]    <= '0;
      end else begin
        tx_position[line] <= tx_position[line] + POSITION_BITS'(tx_write[line]);
        tx_ahead[line]    <= tx_ahead[line] + AHEAD_BITS'(tx_write[line])
                           - ((history_release[line] | block_retire[line]) ? AHEAD_BITS'(BLOCK) : '0);
      end
    end
  end

  assign tx_pop             = |tx_write;
  assign history_fill_valid = {LINES{clear_active}} | tx_request;
  assign tx_head_position   = tx_position[tx_head_line];

  // Both halves carry the sample, and the mask picks its half-word.
  always_comb begin
    if (clear_active) begin
      fill_address = clear_address;
      fill_data    = '0;
      fill_mask    = '1;
    end else begin
      fill_address = tx_head_position[POSITION_BITS-1:1];
      fill_data    = {2{{(WORD_BITS/2-SAMPLE_BITS){tx_head_data[SAMPLE_BITS-1]}}, tx_head_data}};
      fill_mask    = tx_head_position[0] ? 4'b1100 : 4'b0011;
    end
  end

  // ==========================================================================
  // Receive stream
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                    rx_valid_in;
  logic                    rx_offered;
  logic [LINE_BITS-1:0]    rx_line_in;
  logic [RECEIVE_BITS-1:0] rx_data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_in <= 1'b0;
      rx_offered  <= 1'b0;
    end else begin
      rx_valid_in <= rx_valid;
      rx_offered  <= rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_line_in <= rx_line;
    rx_data_in <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]    rx_queue_line;
  logic [QUEUE_DEPTH-1:0][RECEIVE_BITS-1:0] rx_queue_data;
  logic [POINTER_BITS-1:0]                  rx_write_pointer;
  logic [POINTER_BITS-1:0]                  rx_read_pointer;
  logic [COUNT_BITS-1:0]                    rx_count;
  logic [COUNT_BITS-1:0]                    rx_count_next;
  logic                                     rx_push;
  logic                                     rx_pop;
  logic [LINE_BITS-1:0]                     rx_head_line;

  assign rx_push       = rx_valid_in & rx_offered;
  assign rx_head_line  = rx_queue_line[rx_read_pointer];
  assign rx_count_next = rx_count + COUNT_BITS'(rx_push) - COUNT_BITS'(rx_pop);

  always_ff @(posedge clk) begin
    if (rx_push) begin
      rx_queue_line[rx_write_pointer] <= rx_line_in;
      rx_queue_data[rx_write_pointer] <= rx_data_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_write_pointer <= '0;
      rx_read_pointer  <= '0;
      rx_count         <= '0;
      rx_ready         <= 1'b0;
    end else begin
      rx_write_pointer <= rx_write_pointer + POINTER_BITS'(rx_push);
      rx_read_pointer  <= rx_read_pointer + POINTER_BITS'(rx_pop);
      rx_count         <= rx_count_next;
      rx_ready         <= clear_done && config_loaded && (rx_count_next + COUNT_BITS'(rx_ready) < COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Receive buffer writes
  // --------------------------------------------------------------------------

  logic [LINES-1:0][INDEX_BITS:0]   rx_position;
  logic [LINES-1:0][HELD_BITS-1:0]  rx_held;
  logic [LINES-1:0][1:0]            rx_complete;

  // A line holds at most two blocks, so bit 5 of the held count means full.
  assign rx_pop           = rx_count != '0 && !rx_held[rx_head_line][HELD_BITS-1];
  assign receive_position = rx_position[rx_head_line];
  assign receive_data     = rx_queue_data[rx_read_pointer];

  for (genvar line = 0; line < LINES; line++) begin : gen_rx_line
    logic [HELD_BITS-1:0] released;

    assign receive_write[line] = rx_pop && rx_head_line == LINE_BITS'(line);
    assign released            = (block_retire[line]     ? HELD_BITS'(BLOCK) : '0)
                               + (receive_consumed[line] ? HELD_BITS'(BLOCK) : '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_position[line] <= '0;
        rx_held[line]     <= '0;
        rx_complete[line] <= '0;
      end else begin
        rx_position[line] <= rx_position[line] + (INDEX_BITS + 1)'(receive_write[line]);
        rx_held[line]     <= rx_held[line] + HELD_BITS'(receive_write[line]) - released;
        rx_complete[line] <= rx_complete[line]
                           + 2'(receive_write[line] && &rx_position[line][INDEX_BITS-1:0])
                           - 2'(block_start[line] | block_retire[line]);
      end
    end

    assign block_ready[line] = rx_complete[line] != '0 && tx_ahead[line] >= AHEAD_BITS'(BLOCK);
  end

endmodule
