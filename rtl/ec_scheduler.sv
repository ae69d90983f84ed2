// ============================================================================
// ec_scheduler.sv : line-block scheduler, commands and memory requests
// ============================================================================

module ec_scheduler
  import ec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // line-blocks
  input  logic                                  clear_done,
  output logic                                  config_loaded,
  input  logic [LINES-1:0]                      block_ready,
  output logic [LINES-1:0]                      block_start,
  output logic [LINES-1:0]                      block_retire,
  output logic [LINES-1:0]                      history_release,
  output logic [LINES-1:0]                      receive_consumed,

  // commands from the ring bridge
  input  logic                                  core_cmd_valid,
  input  logic [1:0]                            core_cmd_kind,
  input  logic [LINE_BITS-1:0]                  core_cmd_line,
  input  logic [ADDRESS_BITS-1:0]               core_cmd_tap,
  input  logic [WORD_BITS-1:0]                  core_cmd_data,
  output logic                                  core_cmd_done,
  output logic [BLOCK_BITS-1:0]                 core_done_block,
  output logic                                  command_capture,
  output logic [LINE_BITS-1:0]                  command_line,

  // filter datapath
  output logic [LINE_BITS-1:0]                  coef_select_line,
  output logic [LINE_BITS-1:0]                  history_select_line,
  output logic                                  shadow_write,
  output logic [2:0]                            shadow_word,
  output logic                                  window_load,
  output logic                                  window_feed_high,
  output logic                                  accumulate_first,

  // residual stage
  output logic                                  capture,
  output logic [LINE_BITS-1:0]                  capture_line,
  output logic                                  capture_bank,
  input  logic                                  block_done,
  input  logic [LINE_BITS-1:0]                  block_done_line,
  input  logic                                  buffer_free,
  input  logic [LINE_BITS-1:0]                  buffer_free_line,

  // correlator
  output logic                                  update_request,
  output logic [LINE_BITS-1:0]                  update_line,
  output logic [WRAP_BITS-1:0]                  update_block,
  output logic [STEP_BITS-1:0]                  update_step,
  input  logic                                  update_done,
  input  logic [LINE_BITS-1:0]                  update_done_line,
  input  logic                                  update_history_valid,
  input  logic [LINE_BITS-1:0]                  update_history_line,
  input  logic [ADDRESS_BITS-1:0]               update_history_address,
  input  logic                                  update_coef_valid,
  input  logic                                  update_coef_write,
  input  logic [LINE_BITS-1:0]                  update_coef_line,
  input  logic [ADDRESS_BITS-1:0]               update_coef_address,
  input  logic [WORD_BITS-1:0]                  update_coef_data,

  // memory port requests
  output logic [LINES-1:0]                      history_access_valid,
  output logic [LINES-1:0][ADDRESS_BITS-1:0]    history_access_address,
  output logic [LINES-1:0]                      coef_access_valid,
  output logic [LINES-1:0]                      coef_access_write,
  output logic [LINES-1:0][ADDRESS_BITS-1:0]    coef_access_address,
  output logic [LINES-1:0][WORD_BITS-1:0]       coef_access_data
);

  localparam int SHADOW_WORDS = BLOCK / 2;
  localparam int STAGES       = 8;

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic [LINES-1:0][BLOCK_BITS-1:0] block_count;
  logic [LINES-1:0][BLOCK_BITS-1:0] block_count_next;
  logic [LINES-1:0]                 block_taken;
  logic [LINES-1:0]                 inflight;
  logic [LINES-1:0]                 residual_busy;
  logic [LINES-1:0]                 config_enable;
  logic [LINES-1:0]                 line_loaded;
  logic [LINES-1:0]                 config_adapt;
  logic [LINES-1:0][STEP_BITS-1:0]  config_step;
  logic [LINES-1:0]                 active_adapt;
  logic [LINES-1:0][STEP_BITS-1:0]  active_step;
  logic [LINES-1:0][WRAP_BITS-1:0]  active_block;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic command_acked;
  logic command_active;
  logic command_write;
  logic [ADDRESS_BITS-1:0] command_tap;
  logic [WORD_BITS-1:0]    command_data;
  logic [1:0] command_step;
  logic command_new;
  logic config_accept;
  logic command_grant;
  logic command_access;

  assign command_new     = core_cmd_valid & ~command_acked & ~command_active;

  // Streams stay closed after a reset until every line has its configuration,
  // so that line-block 0 runs with the ring's setting.
  assign config_loaded   = &line_loaded;
  assign config_accept   = command_new && core_cmd_kind == KIND_CONFIG;
  assign command_access  = command_active && command_step == 2'd0;
  assign command_capture = command_active && command_step == 2'd3;

  // A coefficient command waits for the clear and for an idle line, and
  // loses against a line-block start or retire decided in the same cycle.
  assign command_grant = command_new
                      && core_cmd_kind != KIND_CONFIG
                      && clear_done
                      && !inflight[core_cmd_line]
                      && !block_taken[core_cmd_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_acked  <= 1'b0;
      command_active <= 1'b0;
      command_step   <= '0;
      core_cmd_done  <= 1'b0;
    end else begin
      core_cmd_done <= config_accept | command_capture;

      if (config_accept || command_capture) begin
        command_acked <= 1'b1;
      end else if (!core_cmd_valid) begin
        command_acked <= 1'b0;
      end

      if (command_grant) begin
        command_active <= 1'b1;
      end else if (command_capture) begin
        command_active <= 1'b0;
      end

      command_step <= command_grant ? 2'd0 : command_step + 2'(command_active);
    end
  end

  // The tap and data are taken into clk registers at the grant, while the
  // bridge holds them, so the ring_clk crossing ends beside the bridge and
  // the wires to the four coefficient ports are timed as clk paths.
  always_ff @(posedge clk) begin
    if (command_grant) begin
      command_line  <= core_cmd_line;
      command_write <= core_cmd_kind == KIND_WRITE;
      command_tap   <= core_cmd_tap;
      command_data  <= core_cmd_data;
    end
    core_done_block <= config_accept ? block_count_next[core_cmd_line] : block_count[command_line];
  end

  // ==========================================================================
  // Line-block start and retire
  // ==========================================================================

  logic [LINES-1:0]     candidate;
  logic [LINES-1:0]     start_candidate;
  logic                 pick;
  logic [LINE_BITS-1:0] pick_line;
  logic [LINE_BITS-1:0] last_started;
  logic                 next_valid;

  for (genvar line = 0; line < LINES; line++) begin : gen_candidate
    assign candidate[line]       = block_ready[line] & ~inflight[line]
                                 & ~(command_active && command_line == LINE_BITS'(line));
    assign start_candidate[line] = candidate[line] & config_enable[line] & ~residual_busy[line];
    assign block_retire[line]    = candidate[line] & ~config_enable[line];
  end

  // --------------------------------------------------------------------------
  // Round-robin pick, beginning after the line last started
  // --------------------------------------------------------------------------

  always_comb begin
    logic [LINE_BITS-1:0] line;
    pick      = 1'b0;
    pick_line = last_started;
    for (int offset = LINES; offset >= 1; offset--) begin
      line = last_started + LINE_BITS'(offset);
      if (start_candidate[line]) begin
        pick      = 1'b1;
        pick_line = line;
      end
    end
    if (next_valid) begin
      pick = 1'b0;
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : gen_line_state
    (* keep *) logic [BLOCK_BITS-1:0] block_incremented;

    assign block_start[line]      = pick && pick_line == LINE_BITS'(line);
    assign block_taken[line]      = block_start[line] | block_retire[line];

    // The increment is formed from the register alone and kept as a net, so
    // the late pick decision only steers a mux. Yosys otherwise folds the
    // mux back into the adder as its carry input.
    assign block_incremented      = block_count[line] + 1'b1;
    assign block_count_next[line] = block_taken[line] ? block_incremented : block_count[line];

    // non-adapting blocks finish when their residuals are written
    assign receive_consumed[line] = block_done && block_done_line == LINE_BITS'(line);
    assign history_release[line]  = (receive_consumed[line] & ~active_adapt[line])
                                  | (update_done && update_done_line == LINE_BITS'(line));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_count[line]   <= '0;
        inflight[line]      <= 1'b0;
        residual_busy[line] <= 1'b0;
        config_enable[line] <= 1'b0;
        config_adapt[line]  <= 1'b0;
        config_step[line]   <= '0;
        line_loaded[line]   <= 1'b0;
      end else begin
        block_count[line] <= block_count_next[line];

        if (block_start[line]) begin
          inflight[line] <= 1'b1;
        end else if (history_release[line]) begin
          inflight[line] <= 1'b0;
        end

        if (block_start[line]) begin
          residual_busy[line] <= 1'b1;
        end else if (buffer_free && buffer_free_line == LINE_BITS'(line)) begin
          residual_busy[line] <= 1'b0;
        end

        if (config_accept && core_cmd_line == LINE_BITS'(line)) begin
          line_loaded[line]   <= 1'b1;
          config_enable[line] <= core_cmd_data[0];
          config_adapt[line]  <= core_cmd_data[1];
          config_step[line]   <= core_cmd_data[2 +: STEP_BITS];
        end
      end
    end

    // settings of the started block
    always_ff @(posedge clk) begin
      if (block_start[line]) begin
        active_adapt[line] <= config_adapt[line];
        active_step[line]  <= config_step[line];
        active_block[line] <= block_count[line][WRAP_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Next line-block and its shadow window
  // ==========================================================================

  logic [LINE_BITS-1:0]    next_line;
  logic [ADDRESS_BITS-1:0] next_base;
  logic [3:0]              shadow_issued;
  logic                    shadow_issue;
  logic                    shadow_complete;
  logic                    pass_start;
  logic                    pass_valid;
  logic [LINE_BITS-1:0]    pass_line;
  logic [ADDRESS_BITS-1:0] pass_base;
  logic [ADDRESS_BITS-1:0] pass_tap;
  logic                    stage0_valid;
  logic [LINE_BITS-1:0]    stage0_line;
  logic [ADDRESS_BITS-1:0] stage0_base;
  logic [ADDRESS_BITS-1:0] stage0_tap;
  logic                    filter_history_read;
  logic [ADDRESS_BITS-1:0] filter_history_address;
  logic [ADDRESS_BITS-1:0] shadow_address;

  // The shadow reads share the history select with the filter, so they
  // take the cycles in which the filter reads no history word.
  assign shadow_issue    = next_valid & ~shadow_issued[3] & ~filter_history_read;
  assign shadow_address  = next_base + ADDRESS_BITS'(shadow_issued[2:0]);
  assign shadow_complete = shadow_issued[3] | ((shadow_issued == 4'(SHADOW_WORDS - 1)) & shadow_issue);
  assign pass_start      = next_valid & shadow_complete & (~pass_valid | &pass_tap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_started  <= '0;
      next_valid    <= 1'b0;
      shadow_issued <= '0;
    end else if (pick) begin
      last_started  <= pick_line;
      next_valid    <= 1'b1;
      shadow_issued <= '0;
    end else begin
      if (pass_start) begin
        next_valid <= 1'b0;
      end
      shadow_issued <= shadow_issued + 4'(shadow_issue);
    end
  end

  // word of sample 16b
  always_ff @(posedge clk) begin
    if (pick) begin
      next_line <= pick_line;
      next_base <= {block_count[pick_line][WRAP_BITS-1:0], WORD_SHIFT'(0)};
    end
  end

  // ==========================================================================
  // Filter pass, one tap per cycle
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (pass_start) begin
      pass_valid <= 1'b1;
    end else if (&pass_tap) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_line <= next_line;
      pass_base <= next_base;
      pass_tap  <= '0;
    end else if (pass_valid) begin
      pass_tap  <= pass_tap + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Tap pipeline, stage k loaded k edges after the coefficient address
  // --------------------------------------------------------------------------

  logic [STAGES-1:1]              stage_first;
  logic [STAGES:1]                stage_last;
  logic [4:1]                     stage_odd;
  logic [STAGES:1][LINE_BITS-1:0] stage_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage_first  <= '0;
      stage_last   <= '0;
    end else begin
      stage0_valid <= pass_valid;
      stage_first  <= {stage_first[STAGES-2:1], stage0_valid && stage0_tap == '0};
      stage_last   <= {stage_last[STAGES-1:1], stage0_valid && &stage0_tap};
    end
  end

  always_ff @(posedge clk) begin
    stage0_line <= pass_line;
    stage0_base <= pass_base;
    stage0_tap  <= pass_tap;
    stage_odd   <= {stage_odd[3:1], stage0_tap[0]};
    stage_line  <= {stage_line[STAGES-1:1], stage0_line};
  end

  // Older samples x[16b-1] down to x[16b-255] enter lane 0, one history
  // word every second tap: word 8b - m is read after tap 2m - 1.
  assign filter_history_read    = stage0_valid & stage0_tap[0];
  assign filter_history_address = stage0_base + ~{1'b0, stage0_tap[ADDRESS_BITS-1:1]};

  assign coef_select_line = stage_line[2];
  assign window_load      = stage_first[4];
  assign window_feed_high = stage_odd[4];
  assign accumulate_first = stage_first[7];
  assign capture          = stage_last[8];
  assign capture_line     = stage_line[8];
  assign capture_bank     = active_block[capture_line][0];

  // --------------------------------------------------------------------------
  // History read tags
  // --------------------------------------------------------------------------

  logic [3:0]                tag_shadow;
  logic [2:0][LINE_BITS-1:0] tag_line;
  logic [3:0][2:0]           tag_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_shadow <= '0;
    end else begin
      tag_shadow <= {tag_shadow[2:0], shadow_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_line <= {tag_line[1:0], filter_history_read ? stage0_line : next_line};
    tag_word <= {tag_word[2:0], shadow_issued[2:0]};
  end

  assign history_select_line = tag_line[2];
  assign shadow_write        = tag_shadow[3];
  assign shadow_word         = tag_word[3];

  // ==========================================================================
  // Update requests
  // ==========================================================================

  assign update_request = block_done & active_adapt[block_done_line];
  assign update_line    = block_done_line;
  assign update_block   = active_block[block_done_line];
  assign update_step    = active_step[block_done_line];

  // ==========================================================================
  // Memory port requests
  // ==========================================================================

  // Filter, update and command never meet on one macro, because each line
  // has at most one block in flight and commands wait for an idle line.
  for (genvar line = 0; line < LINES; line++) begin : gen_request
    logic filter_coef;
    logic command_coef;
    logic update_coef;
    logic filter_history;
    logic shadow_history;
    logic update_history;

    assign filter_coef    = pass_valid && pass_line == LINE_BITS'(line);
    assign command_coef   = command_access && command_line == LINE_BITS'(line);
    assign update_coef    = update_coef_valid && update_coef_line == LINE_BITS'(line);
    assign filter_history = filter_history_read && stage0_line == LINE_BITS'(line);
    assign shadow_history = shadow_issue && next_line == LINE_BITS'(line);
    assign update_history = update_history_valid && update_history_line == LINE_BITS'(line);

    assign coef_access_valid[line]   = filter_coef | command_coef | update_coef;
    assign coef_access_write[line]   = command_coef ? command_write : update_coef & update_coef_write;
    assign coef_access_address[line] = command_coef ? command_tap
                                     : update_coef  ? update_coef_address
                                     : pass_tap;
    assign coef_access_data[line]    = command_coef ? command_data : update_coef_data;

    assign history_access_valid[line]   = filter_history | shadow_history | update_history;
    assign history_access_address[line] = update_history ? update_history_address
                                        : filter_history ? filter_history_address
                                        : shadow_address;
  end

endmodule
