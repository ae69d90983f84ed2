// ============================================================================
// ec_ring_node.sv : register ring node and register file
// ============================================================================

module ec_ring_node (
  input  logic             ring_clk,
  input  logic             ring_reset_n,

  input  logic             ring_in_valid,
  input  logic             ring_in_start,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_start,
  output logic [15:0]      ring_out_data,

  output logic [3:0][6:0]  line_config,
  output logic [9:0]       coef_address,
  output logic [31:0]      coef_write_data,
  output logic             config_write,
  output logic [1:0]       config_write_line,
  output logic             coef_start,
  output logic             coef_start_read,
  output logic             status_clear,

  input  logic [3:0][15:0] line_block,
  input  logic [3:0]       line_pending,
  input  logic             core_reset_flag,
  input  logic             coef_busy,
  input  logic [31:0]      coef_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_LINE_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_COEF_ADDR   = 8'h01;
  localparam logic [7:0] ADDR_COEF_WDATA  = 8'h02;
  localparam logic [7:0] ADDR_COEF_CTRL   = 8'h03;
  localparam logic [7:0] ADDR_COEF_RDATA  = 8'h04;
  localparam logic [7:0] ADDR_LINE_STATUS = 8'h05;

  localparam logic [1:0] CMD_ANSWERED     = 2'd2;

  // --------------------------------------------------------------------------
  // Input and middle stages
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_start;
  logic [15:0] in_data;
  logic        middle_valid;
  logic        middle_start;
  logic [15:0] middle_data;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_valid     <= 1'b0;
      in_start     <= 1'b0;
      middle_valid <= 1'b0;
      middle_start <= 1'b0;
    end else begin
      in_valid     <= ring_in_valid;
      in_start     <= ring_in_start;
      middle_valid <= in_valid;
      middle_start <= in_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data     <= ring_in_data;
    middle_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Frame parsing
  // --------------------------------------------------------------------------

  logic [3:0]  middle_hop;
  logic [1:0]  middle_cmd;
  logic        header;
  logic        addressed;
  logic        frame_hit;
  logic        frame_write;
  logic        complete;
  logic        access_write;
  logic        access_read;
  logic [1:0]  access_line;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  assign middle_hop = middle_data[15:12];
  assign middle_cmd = middle_data[11:10];
  assign header     = middle_valid && middle_start;
  assign addressed  = header && middle_hop == 4'd0 && !middle_cmd[1];

  // frame_hit is high while word 0 of an addressed frame sits on the outputs
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_hit <= 1'b0;
    end else begin
      frame_hit <= addressed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed) begin
      frame_write <= middle_cmd[0];
    end
  end

  // Word 1 in the middle stage and word 2 in the input stage. The access is
  // made only when both followed word 0 without a gap or a new start.
  assign complete       = frame_hit && middle_valid && !middle_start
                          && in_valid && !in_start;
  assign access_write   = complete && frame_write;
  assign access_read    = complete && !frame_write;
  assign access_line    = ring_out_data[9:8];
  assign access_address = ring_out_data[7:0];
  assign access_data    = {middle_data, in_data};

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      line_config     <= '0;
      coef_address    <= '0;
      coef_write_data <= '0;
    end else if (access_write) begin
      case (access_address)
        ADDR_LINE_CONFIG: line_config[access_line] <= access_data[6:0];
        ADDR_COEF_ADDR:   coef_address             <= access_data[9:0];
        ADDR_COEF_WDATA:  coef_write_data          <= access_data;
        default:          ;
      endcase
    end
  end

  // write strobes to the bridge
  assign config_write      = access_write && access_address == ADDR_LINE_CONFIG;
  assign config_write_line = access_line;
  assign coef_start        = access_write && access_address == ADDR_COEF_CTRL
                             && !coef_busy && access_data[1:0] != 2'b00;
  assign coef_start_read   = !access_data[0];
  assign status_clear      = access_write && access_address == ADDR_LINE_STATUS
                             && access_data[31];

  // --------------------------------------------------------------------------
  // Read answers
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        answer_low;
  logic [15:0] answer_low_data;

  always_comb begin
    case (access_address)
      ADDR_LINE_CONFIG: read_value = {25'd0, line_config[access_line]};
      ADDR_COEF_ADDR:   read_value = {22'd0, coef_address};
      ADDR_COEF_WDATA:  read_value = coef_write_data;
      ADDR_COEF_CTRL:   read_value = {31'd0, coef_busy};
      ADDR_COEF_RDATA:  read_value = coef_read_data;
      ADDR_LINE_STATUS: read_value = {core_reset_flag, 14'd0,
                                      line_pending[access_line],
                                      line_block[access_line]};
      default:          read_value = '0;
    endcase
  end

  // Both halves are taken at the same edge so that a status update between
  // word 1 and word 2 cannot tear the answer.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      answer_low <= 1'b0;
    end else begin
      answer_low <= access_read;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_read) begin
      answer_low_data <= read_value[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= middle_valid;
      ring_out_start <= middle_start;
      if (header) begin
        ring_out_data <= {middle_hop - 4'd1,
                          addressed ? CMD_ANSWERED : middle_cmd,
                          middle_data[9:0]};
      end else if (access_read) begin
        ring_out_data <= read_value[31:16];
      end else if (answer_low) begin
        ring_out_data <= answer_low_data;
      end else begin
        ring_out_data <= middle_data;
      end
    end
  end

endmodule
