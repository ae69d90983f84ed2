// ============================================================================
// ec_ring_bridge.sv : command bridge from ring_clk to clk
// ============================================================================

module ec_ring_bridge (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             clk,
  input  logic             core_reset_n,

  input  logic [3:0][6:0]  line_config,
  input  logic [9:0]       coef_address,
  input  logic [31:0]      coef_write_data,
  input  logic             config_write,
  input  logic [1:0]       config_write_line,
  input  logic             coef_start,
  input  logic             coef_start_read,
  input  logic             status_clear,

  output logic [3:0][15:0] line_block,
  output logic [3:0]       line_pending,
  output logic             core_reset_flag,
  output logic             coef_busy,
  output logic [31:0]      coef_read_data,

  output logic             core_cmd_valid,
  output logic [1:0]       core_cmd_kind,
  output logic [1:0]       core_cmd_line,
  output logic [7:0]       core_cmd_tap,
  output logic [31:0]      core_cmd_data,
  input  logic             core_cmd_done,
  input  logic [15:0]      core_done_block,
  input  logic [31:0]      core_done_rdata
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;

  localparam int SOURCES     = 5;
  localparam int SOURCE_COEF = 4;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into ring_clk
  // --------------------------------------------------------------------------

  logic core_ack;
  logic core_free;
  logic ack_seen;
  logic free_seen;
  logic core_running;
  logic core_running_last;
  logic core_released;

  // free_seen resets low, so after a ring reset nothing is sent before the
  // real core state has passed the synchronizer.
  ec_sync #(
    .WIDTH (2)
  ) handshake_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     ({core_ack, core_free}),
    .q     ({ack_seen, free_seen})
  );

  // Reset by the core reset itself, so that a ring reset cannot fake a
  // core release and a short core reset is never missed.
  ec_sync core_state_sync (
    .clk   (ring_clk),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_running)
  );

  // starts high, so the release of a ring reset is not taken for a core release
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      core_running_last <= 1'b1;
    end else begin
      core_running_last <= core_running;
    end
  end

  assign core_released = core_running && !core_running_last;

  // --------------------------------------------------------------------------
  // Coefficient command from COEF_CTRL
  // --------------------------------------------------------------------------

  logic        coef_waiting;
  logic        coef_read;
  logic [1:0]  coef_line;
  logic [7:0]  coef_tap;
  logic [31:0] coef_data;

  always_ff @(posedge ring_clk) begin
    if (coef_start) begin
      coef_read <= coef_start_read;
      coef_line <= coef_address[9:8];
      coef_tap  <= coef_address[7:0];
      coef_data <= coef_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  logic [3:0]         dirty;
  logic [SOURCES-1:0] requests;
  logic [2:0]         last_source;
  logic [2:0]         source;
  logic               found;
  logic               loaded;
  logic               request;
  logic               grant;
  logic               acknowledged;

  assign requests = {coef_waiting, dirty};

  // round robin, starting after the last source served
  always_comb begin
    source = '0;
    found  = 1'b0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      logic [2:0] candidate;
      candidate = 3'((int'(last_source) + offset) % SOURCES);
      if (!found && requests[candidate]) begin
        source = candidate;
        found  = 1'b1;
      end
    end
  end

  // A new command needs the core side idle. After a ring reset this also
  // waits for a command that the core is still carrying out, because the
  // held data below must not change under it.
  assign grant        = found && !loaded && !request && free_seen && !ack_seen;
  assign acknowledged = request && ack_seen;

  // --------------------------------------------------------------------------
  // Held command data
  // --------------------------------------------------------------------------

  // No reset on purpose, so a ring reset leaves a running command intact.
  always_ff @(posedge ring_clk) begin
    if (grant) begin
      if (source == 3'(SOURCE_COEF)) begin
        core_cmd_kind <= coef_read ? KIND_READ : KIND_WRITE;
        core_cmd_line <= coef_line;
        core_cmd_tap  <= coef_tap;
        core_cmd_data <= coef_data;
      end else begin
        core_cmd_kind <= KIND_CONFIG;
        core_cmd_line <= source[1:0];
        core_cmd_data <= {25'd0, line_config[source[1:0]]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  // Data are loaded one cycle ahead of the request for settling margin.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      loaded      <= 1'b0;
      request     <= 1'b0;
      last_source <= '0;
    end else begin
      loaded <= grant;
      if (loaded) begin
        request <= 1'b1;
      end else if (acknowledged) begin
        request <= 1'b0;
      end
      if (grant) begin
        last_source <= source;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending work and status
  // --------------------------------------------------------------------------

  logic [31:0] result_read_data;
  logic [15:0] result_block;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      dirty           <= '1;
      line_pending    <= '0;
      line_block      <= '0;
      core_reset_flag <= 1'b0;
      coef_busy       <= 1'b0;
      coef_waiting    <= 1'b0;
      coef_read_data  <= '0;
    end else begin

      // sent or acknowledged
      if (grant) begin
        if (source == 3'(SOURCE_COEF)) begin
          coef_waiting <= 1'b0;
        end else begin
          dirty[source[1:0]] <= 1'b0;
        end
      end
      if (acknowledged) begin
        line_block[core_cmd_line] <= result_block;
        if (core_cmd_kind == KIND_CONFIG) begin
          line_pending[core_cmd_line] <= line_pending[core_cmd_line]
                                         && dirty[core_cmd_line];
        end else begin
          coef_busy <= 1'b0;
        end
        if (core_cmd_kind == KIND_READ) begin
          coef_read_data <= result_read_data;
        end
      end

      // new work
      if (config_write) begin
        dirty[config_write_line]        <= 1'b1;
        line_pending[config_write_line] <= 1'b1;
      end
      if (coef_start) begin
        coef_busy    <= 1'b1;
        coef_waiting <= 1'b1;
      end
      if (core_released) begin
        dirty <= '1;
      end

      // sticky core reset
      if (core_released) begin
        core_reset_flag <= 1'b1;
      end else if (status_clear) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic core_busy_next;
  logic core_ack_next;

  ec_sync request_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  always_comb begin
    if (core_cmd_valid) begin
      core_busy_next = !core_cmd_done;
    end else begin
      core_busy_next = request_seen && !core_ack;
    end
    if (core_ack) begin
      core_ack_next = request_seen;
    end else begin
      core_ack_next = core_cmd_valid && core_cmd_done;
    end
  end

  // core_free is its own flop so that the ring side sees one clean level
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_cmd_valid <= 1'b0;
      core_ack       <= 1'b0;
      core_free      <= 1'b1;
    end else begin
      core_cmd_valid <= core_busy_next;
      core_ack       <= core_ack_next;
      core_free      <= !core_busy_next && !core_ack_next;
    end
  end

  // held results, stable while core_ack is high
  always_ff @(posedge clk) begin
    if (core_cmd_valid && core_cmd_done) begin
      result_block     <= core_done_block;
      result_read_data <= core_done_rdata;
    end
  end

endmodule
