// ============================================================================
// parowan_ec.sv : Parowan-EC echo canceller top level
// ============================================================================

module parowan_ec
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    tx_valid,
  output logic                    tx_ready,
  input  logic [LINE_BITS-1:0]    tx_line,
  input  logic [SAMPLE_BITS-1:0]  tx_data,

  input  logic                    rx_valid,
  output logic                    rx_ready,
  input  logic [LINE_BITS-1:0]    rx_line,
  input  logic [RECEIVE_BITS-1:0] rx_data,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [LINE_BITS-1:0]    res_line,
  output logic [RECEIVE_BITS-1:0] res_data,

  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic                    ring_in_start,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_start,
  output logic [15:0]             ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  ec_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  ec_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Commands between the ring bridge and the core, in the clk domain
  logic                    core_cmd_valid;
  logic [1:0]              core_cmd_kind;
  logic [LINE_BITS-1:0]    core_cmd_line;
  logic [ADDRESS_BITS-1:0] core_cmd_tap;
  logic [WORD_BITS-1:0]    core_cmd_data;
  logic                    core_cmd_done;
  logic [BLOCK_BITS-1:0]   core_done_block;
  logic [WORD_BITS-1:0]    core_done_rdata;

  logic [3:0][6:0]  ring_line_config;
  logic [9:0]       ring_coef_address;
  logic [31:0]      ring_coef_write_data;
  logic             ring_config_write;
  logic [1:0]       ring_config_write_line;
  logic             ring_coef_start;
  logic             ring_coef_start_read;
  logic             ring_status_clear;
  logic [3:0][15:0] ring_line_block;
  logic [3:0]       ring_line_pending;
  logic             ring_core_reset_flag;
  logic             ring_coef_busy;
  logic [31:0]      ring_coef_read_data;

  ec_ring_node ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_start     (ring_in_start),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_start    (ring_out_start),
    .ring_out_data     (ring_out_data),
    .line_config       (ring_line_config),
    .coef_address      (ring_coef_address),
    .coef_write_data   (ring_coef_write_data),
    .config_write      (ring_config_write),
    .config_write_line (ring_config_write_line),
    .coef_start        (ring_coef_start),
    .coef_start_read   (ring_coef_start_read),
    .status_clear      (ring_status_clear),
    .line_block        (ring_line_block),
    .line_pending      (ring_line_pending),
    .core_reset_flag   (ring_core_reset_flag),
    .coef_busy         (ring_coef_busy),
    .coef_read_data    (ring_coef_read_data)
  );

  ec_ring_bridge ring_bridge (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .line_config       (ring_line_config),
    .coef_address      (ring_coef_address),
    .coef_write_data   (ring_coef_write_data),
    .config_write      (ring_config_write),
    .config_write_line (ring_config_write_line),
    .coef_start        (ring_coef_start),
    .coef_start_read   (ring_coef_start_read),
    .status_clear      (ring_status_clear),
    .line_block        (ring_line_block),
    .line_pending      (ring_line_pending),
    .core_reset_flag   (ring_core_reset_flag),
    .coef_busy         (ring_coef_busy),
    .coef_read_data    (ring_coef_read_data),
    .core_cmd_valid    (core_cmd_valid),
    .core_cmd_kind     (core_cmd_kind),
    .core_cmd_line     (core_cmd_line),
    .core_cmd_tap      (core_cmd_tap),
    .core_cmd_data     (core_cmd_data),
    .core_cmd_done     (core_cmd_done),
    .core_done_block   (core_done_block),
    .core_done_rdata   (core_done_rdata)
  );

  // ==========================================================================
  // Test ports
  // ==========================================================================

  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = {scan_en, scan_in};
  assign scan_out    = '0;

  // ==========================================================================
  // Stream input and receive buffers
  // ==========================================================================

  logic                                   clear_active;
  logic                                   clear_done;
  logic                                   config_loaded;
  logic [LINES-1:0]                       history_fill_valid;
  logic [LINES-1:0]                       history_fill_taken;
  logic [ADDRESS_BITS-1:0]                fill_address;
  logic [WORD_BITS-1:0]                   fill_data;
  logic [MASK_BITS-1:0]                   fill_mask;
  logic [LINES-1:0]                       receive_write;
  logic [INDEX_BITS:0]                    receive_position;
  logic [RECEIVE_BITS-1:0]                receive_data;
  logic [LINES-1:0]                       block_ready;
  logic [LINES-1:0]                       block_start;
  logic [LINES-1:0]                       block_retire;
  logic [LINES-1:0]                       history_release;
  logic [LINES-1:0]                       receive_consumed;
  logic                                   receive_bank;
  logic [INDEX_BITS-1:0]                  receive_index;
  logic [LINES-1:0][RECEIVE_BITS-1:0]     receive_word;
  logic [LINES-1:0]                       buffer_write;
  logic [LINES-1:0]                       line_clock;

  ec_stream_in stream_in (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_line            (tx_line),
    .tx_data            (tx_data),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_line            (rx_line),
    .rx_data            (rx_data),
    .clear_active       (clear_active),
    .clear_done         (clear_done),
    .config_loaded      (config_loaded),
    .history_fill_valid (history_fill_valid),
    .history_fill_taken (history_fill_taken),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_mask          (fill_mask),
    .receive_write      (receive_write),
    .receive_position   (receive_position),
    .receive_data       (receive_data),
    .block_ready        (block_ready),
    .block_start        (block_start),
    .block_retire       (block_retire),
    .history_release    (history_release),
    .receive_consumed   (receive_consumed)
  );

  // one clock gate per line for its receive and residual buffers
  for (genvar line = 0; line < LINES; line++) begin : gen_line_buffer
    ec_clock_gate line_gate (
      .clk       (clk),
      .enable    (receive_write[line] | buffer_write[line]),
      .test_mode (test_mode),
      .gclk      (line_clock[line])
    );

    ec_rx_buffer receive_buffer (
      .clk            (line_clock[line]),
      .write          (receive_write[line]),
      .write_position (receive_position),
      .write_data     (receive_data),
      .read_bank      (receive_bank),
      .read_index     (receive_index),
      .read_data      (receive_word[line])
    );
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [LINES-1:0]                    history_access_valid;
  logic [LINES-1:0][ADDRESS_BITS-1:0]  history_access_address;
  logic [LINES-1:0][WORD_BITS-1:0]     history_word;
  logic [LINES-1:0]                    coef_access_valid;
  logic [LINES-1:0]                    coef_access_write;
  logic [LINES-1:0][ADDRESS_BITS-1:0]  coef_access_address;
  logic [LINES-1:0][WORD_BITS-1:0]     coef_access_data;
  logic [LINES-1:0][WORD_BITS-1:0]     coef_word;

  // coefficient macros take only the clear as fill writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINES-1:0]                    coef_fill_taken;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar line = 0; line < LINES; line++) begin : gen_memory
    logic                    history_macro_select_n;
    logic                    history_macro_write_n;
    logic [MASK_BITS-1:0]    history_macro_mask;
    logic [ADDRESS_BITS-1:0] history_macro_address;
    logic [WORD_BITS-1:0]    history_macro_data;
    logic [WORD_BITS-1:0]    history_macro_output;
    logic                    coef_macro_select_n;
    logic                    coef_macro_write_n;
    logic [MASK_BITS-1:0]    coef_macro_mask;
    logic [ADDRESS_BITS-1:0] coef_macro_address;
    logic [WORD_BITS-1:0]    coef_macro_data;
    logic [WORD_BITS-1:0]    coef_macro_output;

    // ------------------------------------------------------------------------
    // History store of the line
    // ------------------------------------------------------------------------

    ec_mem_port history_port (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .access_valid   (history_access_valid[line]),
      .access_write   (1'b0),
      .access_address (history_access_address[line]),
      .access_data    ('0),
      .fill_valid     (history_fill_valid[line]),
      .fill_address   (fill_address),
      .fill_data      (fill_data),
      .fill_mask      (fill_mask),
      .fill_taken     (history_fill_taken[line]),
      .chip_select_n  (history_macro_select_n),
      .write_enable_n (history_macro_write_n),
      .write_mask     (history_macro_mask),
      .address        (history_macro_address),
      .write_data     (history_macro_data),
      .sram_data      (history_macro_output),
      .read_data      (history_word[line])
    );

    ec_sram history_sram (
      .clk            (clk),
      .chip_select_n  (history_macro_select_n),
      .write_enable_n (history_macro_write_n),
      .write_mask     (history_macro_mask),
      .address        (history_macro_address),
      .write_data     (history_macro_data),
      .read_data      (history_macro_output)
    );

    // ------------------------------------------------------------------------
    // Coefficient store of the line
    // ------------------------------------------------------------------------

    ec_mem_port coef_port (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .access_valid   (coef_access_valid[line]),
      .access_write   (coef_access_write[line]),
      .access_address (coef_access_address[line]),
      .access_data    (coef_access_data[line]),
      .fill_valid     (clear_active),
      .fill_address   (fill_address),
      .fill_data      (fill_data),
      .fill_mask      (fill_mask),
      .fill_taken     (coef_fill_taken[line]),
      .chip_select_n  (coef_macro_select_n),
      .write_enable_n (coef_macro_write_n),
      .write_mask     (coef_macro_mask),
      .address        (coef_macro_address),
      .write_data     (coef_macro_data),
      .sram_data      (coef_macro_output),
      .read_data      (coef_word[line])
    );

    ec_sram coef_sram (
      .clk            (clk),
      .chip_select_n  (coef_macro_select_n),
      .write_enable_n (coef_macro_write_n),
      .write_mask     (coef_macro_mask),
      .address        (coef_macro_address),
      .write_data     (coef_macro_data),
      .read_data      (coef_macro_output)
    );
  end

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic                          command_capture;
  logic [LINE_BITS-1:0]          command_line;
  logic [LINE_BITS-1:0]          coef_select_line;
  logic [LINE_BITS-1:0]          history_select_line;
  logic                          shadow_write;
  logic [2:0]                    shadow_word;
  logic                          window_load;
  logic                          window_feed_high;
  logic                          accumulate_first;
  logic                          capture;
  logic [LINE_BITS-1:0]          capture_line;
  logic                          capture_bank;
  logic                          block_done;
  logic [LINE_BITS-1:0]          block_done_line;
  logic                          buffer_free;
  logic [LINE_BITS-1:0]          buffer_free_line;
  logic                          update_request;
  logic [LINE_BITS-1:0]          update_line;
  logic [WRAP_BITS-1:0]          update_block;
  logic [STEP_BITS-1:0]          update_step;
  logic                          update_done;
  logic [LINE_BITS-1:0]          update_done_line;
  logic                          update_history_valid;
  logic [LINE_BITS-1:0]          update_history_line;
  logic [ADDRESS_BITS-1:0]       update_history_address;
  logic [LINE_BITS-1:0]          update_history_select_line;
  logic [1:0][SAMPLE_BITS-1:0]   update_history_select;
  logic                          update_coef_valid;
  logic                          update_coef_write;
  logic [LINE_BITS-1:0]          update_coef_line;
  logic [ADDRESS_BITS-1:0]       update_coef_address;
  logic [WORD_BITS-1:0]          update_coef_data;
  logic [LINE_BITS-1:0]          update_coef_select_line;
  logic [WORD_BITS-1:0]          update_coef_select;
  logic [LINE_BITS-1:0]          update_residual_line;
  logic [INDEX_BITS-1:0]         update_residual_index;
  logic [RECEIVE_BITS-1:0]       update_residual;

  ec_scheduler scheduler (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .clear_done             (clear_done),
    .config_loaded          (config_loaded),
    .block_ready            (block_ready),
    .block_start            (block_start),
    .block_retire           (block_retire),
    .history_release        (history_release),
    .receive_consumed       (receive_consumed),
    .core_cmd_valid         (core_cmd_valid),
    .core_cmd_kind          (core_cmd_kind),
    .core_cmd_line          (core_cmd_line),
    .core_cmd_tap           (core_cmd_tap),
    .core_cmd_data          (core_cmd_data),
    .core_cmd_done          (core_cmd_done),
    .core_done_block        (core_done_block),
    .command_capture        (command_capture),
    .command_line           (command_line),
    .coef_select_line       (coef_select_line),
    .history_select_line    (history_select_line),
    .shadow_write           (shadow_write),
    .shadow_word            (shadow_word),
    .window_load            (window_load),
    .window_feed_high       (window_feed_high),
    .accumulate_first       (accumulate_first),
    .capture                (capture),
    .capture_line           (capture_line),
    .capture_bank           (capture_bank),
    .block_done             (block_done),
    .block_done_line        (block_done_line),
    .buffer_free            (buffer_free),
    .buffer_free_line       (buffer_free_line),
    .update_request         (update_request),
    .update_line            (update_line),
    .update_block           (update_block),
    .update_step            (update_step),
    .update_done            (update_done),
    .update_done_line       (update_done_line),
    .update_history_valid   (update_history_valid),
    .update_history_line    (update_history_line),
    .update_history_address (update_history_address),
    .update_coef_valid      (update_coef_valid),
    .update_coef_write      (update_coef_write),
    .update_coef_line       (update_coef_line),
    .update_coef_address    (update_coef_address),
    .update_coef_data       (update_coef_data),
    .history_access_valid   (history_access_valid),
    .history_access_address (history_access_address),
    .coef_access_valid      (coef_access_valid),
    .coef_access_write      (coef_access_write),
    .coef_access_address    (coef_access_address),
    .coef_access_data       (coef_access_data)
  );

  // ==========================================================================
  // Filter datapath
  // ==========================================================================

  logic [LANES-1:0][SAMPLE_BITS-1:0]  window;
  logic [GROUPS-1:0][COEF_BITS-1:0]   broadcast;
  logic [LANES-1:0][RESULT_BITS-1:0]  result;

  ec_history_path history_path (
    .clk                (clk),
    .history_word       (history_word),
    .filter_select_line (history_select_line),
    .shadow_write       (shadow_write),
    .shadow_word        (shadow_word),
    .window_load        (window_load),
    .window_feed_high   (window_feed_high),
    .window             (window),
    .update_select_line (update_history_select_line),
    .update_select      (update_history_select)
  );

  ec_coef_path coef_path (
    .clk                (clk),
    .coef_word          (coef_word),
    .filter_select_line (coef_select_line),
    .broadcast          (broadcast),
    .update_select_line (update_coef_select_line),
    .update_select      (update_coef_select),
    .command_capture    (command_capture),
    .command_line       (command_line),
    .command_data       (core_done_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ec_mac_lane mac_lane (
      .clk              (clk),
      .broadcast        (broadcast[lane / 4]),
      .sample           (window[lane]),
      .accumulate_first (accumulate_first),
      .result           (result[lane])
    );
  end

  // ==========================================================================
  // Residuals
  // ==========================================================================

  ec_residual residual_stage (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .line_clock       (line_clock),
    .capture          (capture),
    .capture_line     (capture_line),
    .capture_bank     (capture_bank),
    .result           (result),
    .receive_bank     (receive_bank),
    .receive_index    (receive_index),
    .receive_word     (receive_word),
    .buffer_write     (buffer_write),
    .block_done       (block_done),
    .block_done_line  (block_done_line),
    .buffer_free      (buffer_free),
    .buffer_free_line (buffer_free_line),
    .update_line      (update_residual_line),
    .update_index     (update_residual_index),
    .update_residual  (update_residual),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_line         (res_line),
    .res_data         (res_data)
  );

  // ==========================================================================
  // Update
  // ==========================================================================

  ec_correlator correlator (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .update_request      (update_request),
    .update_line         (update_line),
    .update_block        (update_block),
    .update_step         (update_step),
    .update_done         (update_done),
    .update_done_line    (update_done_line),
    .history_valid       (update_history_valid),
    .history_line        (update_history_line),
    .history_address     (update_history_address),
    .history_select_line (update_history_select_line),
    .history_select      (update_history_select),
    .residual_line       (update_residual_line),
    .residual_index      (update_residual_index),
    .residual            (update_residual),
    .coef_valid          (update_coef_valid),
    .coef_write          (update_coef_write),
    .coef_line           (update_coef_line),
    .coef_address        (update_coef_address),
    .coef_data           (update_coef_data),
    .coef_select_line    (update_coef_select_line),
    .coef_select         (update_coef_select)
  );

endmodule
