// =============================================================================
// xcheck_tb.sv  Four-state X check of the parowan_ec outputs
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  // A netlist carries the last flop of each scan chain on scan_out, which
  // is tied low in the RTL.
  parameter bit NETLIST = 1'b0;

  localparam real CLK_PERIOD_NS  = 12.58;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS  = 3.3;
  localparam real RESET_NS       = 200.0;
  localparam int  RUN_CYCLES     = 4000;
  localparam int  RING_RESET_AT  = 800;
  localparam int  CORE_RESET_AT  = 1400;
  localparam int  LATE_FRAMES_AT = 2400;
  localparam int  REPORT_LIMIT   = 10;

  // register addresses and ring commands
  localparam logic [7:0] LINE_CONFIG = 8'h00;
  localparam logic [7:0] COEF_ADDR   = 8'h01;
  localparam logic [7:0] COEF_WDATA  = 8'h02;
  localparam logic [7:0] COEF_CTRL   = 8'h03;
  localparam logic [7:0] COEF_RDATA  = 8'h04;
  localparam logic [7:0] LINE_STATUS = 8'h05;
  localparam logic [1:0] CMD_READ    = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        tx_valid       = 1'b0;
  logic        tx_ready;
  logic [1:0]  tx_line        = 2'd0;
  logic [11:0] tx_data        = 12'd0;
  logic        rx_valid       = 1'b0;
  logic        rx_ready;
  logic [1:0]  rx_line        = 2'd0;
  logic [15:0] rx_data        = 16'd0;
  logic        res_valid;
  logic        res_ready      = 1'b1;
  logic [1:0]  res_line;
  logic [15:0] res_data;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        ring_in_valid  = 1'b0;
  logic        ring_in_start  = 1'b0;
  logic [15:0] ring_in_data   = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'd0;
  logic [7:0]  scan_out;

  parowan_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_line        (tx_line),
    .tx_data        (tx_data),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_line        (rx_line),
    .rx_data        (rx_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_line       (res_line),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Edges are counted from the first release of both resets.
  int core_edges = 0;
  int ring_edges = 0;

  bit core_reset_done = 1'b0;
  bit ring_reset_done = 1'b0;

  // Both resets, then rst_n alone a quarter period after a clock edge
  initial begin
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    wait (core_edges >= CORE_RESET_AT);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    $display("xcheck: rst_n alone low at %0.2f ns, after clk edge %0d", $realtime, core_edges);
    #(RESET_NS);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.2f ns, after clk edge %0d", $realtime, core_edges);
    core_reset_done = 1'b1;
  end

  // ===========================================================================
  // Unknown-value checks
  // ===========================================================================

  int failures = 0;

  // checked edges per output: tx_ready rx_ready res_valid res_line res_data
  // scan_out[6:0] ring_out_valid ring_out_start ring_out_data scan_out[7]
  localparam int OUTPUTS = 10;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];

  initial for (int index = 0; index < OUTPUTS; index++) begin
    checked[index] = 0;
    unknown[index] = 0;
  end

  function automatic string output_name(int index);
    case (index)
      0: return "tx_ready";
      1: return "rx_ready";
      2: return "res_valid";
      3: return "res_line";
      4: return "res_data";
      5: return "scan_out[6:0]";
      6: return "ring_out_valid";
      7: return "ring_out_start";
      8: return "ring_out_data";
      default: return "scan_out[7]";
    endcase
  endfunction

  function automatic bit is_scan_out(int index);
    return index == 5 || index == 9;
  endfunction

  // Zero extension keeps the unused high bits known, so the reduction XOR
  // is unknown exactly when some bit of the value is X or Z.
  function automatic void expect_known(int index, logic [31:0] value, string clock, int edge_count);
    if (NETLIST && is_scan_out(index)) return;
    checked[index]++;
    if ((^value) === 1'bx) begin
      unknown[index]++;
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("FAIL xcheck: %s is %h at %s edge %0d (%0.2f ns)",
                 output_name(index), value, clock, edge_count, $realtime);
    end
  endfunction

  // Checking starts at the first edge after the first release and goes on
  // through the later resets, which clear the outputs asynchronously.
  always @(posedge clk) begin
    if (core_edges > 0 || rst_n === 1'b1) begin
      core_edges++;
      expect_known(0, {31'd0, tx_ready}, "clk", core_edges);
      expect_known(1, {31'd0, rx_ready}, "clk", core_edges);
      expect_known(2, {31'd0, res_valid}, "clk", core_edges);
      if (res_valid === 1'b1) begin
        expect_known(3, {30'd0, res_line}, "clk", core_edges);
        expect_known(4, {16'd0, res_data}, "clk", core_edges);
      end
      expect_known(5, {25'd0, scan_out[6:0]}, "clk", core_edges);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges > 0 || ring_rst_n === 1'b1) begin
      ring_edges++;
      expect_known(6, {31'd0, ring_out_valid}, "ring_clk", ring_edges);
      expect_known(7, {31'd0, ring_out_start}, "ring_clk", ring_edges);
      if (ring_out_valid === 1'b1)
        expect_known(8, {16'd0, ring_out_data}, "ring_clk", ring_edges);
      expect_known(9, {31'd0, scan_out[7]}, "ring_clk", ring_edges);
    end
  end

  // ===========================================================================
  // Stream traffic
  // ===========================================================================

  // xorshift32, so that every simulator draws the same sequence
  int unsigned random_state = 32'h1f2e_3d4c;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int tx_sent     = 0;
  int rx_sent     = 0;
  int tx_index    = 0;
  int rx_index    = 0;
  int residuals   = 0;
  int ring_words  = 0;
  int ready_cycle = 0;
  int ready_again = 0;

  // Both streams cycle through the lines in the same order, and receive
  // sample n of a line is offered only after its transmit sample. A core
  // reset restarts both streams at line 0, dropping an unpaired sample.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      tx_valid <= 1'b0;
      rx_valid <= 1'b0;
      tx_index = 0;
      rx_index = 0;
    end else begin
      if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
        tx_sent++;
        tx_index++;
      end
      if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
        rx_sent++;
        rx_index++;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) residuals++;
      if (ready_cycle == 0 && tx_ready === 1'b1) ready_cycle = core_edges;
      if (core_reset_done && ready_again == 0 && tx_ready === 1'b1) ready_again = core_edges;

      tx_valid <= 1'b1;
      tx_line  <= 2'(tx_index);
      if (!tx_valid || tx_ready) tx_data <= 12'(random32());

      rx_valid <= rx_index < tx_index;
      rx_line  <= 2'(rx_index);
      if (!rx_valid || rx_ready) rx_data <= 16'(random32());

      // residual back-pressure in one cycle of four
      res_ready <= core_edges < RUN_CYCLES / 2 || (random32() & 3) != 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_words++;
  end

  // ===========================================================================
  // Ring frames and the ring reset
  // ===========================================================================

  task automatic ring_word(logic valid, logic start, logic [15:0] data);
    @(posedge ring_clk);
    ring_in_valid <= valid;
    ring_in_start <= start;
    ring_in_data  <= data;
  endtask

  task automatic ring_frame(logic [3:0] hop, logic [1:0] cmd, logic [1:0] line,
                            logic [7:0] address, logic [31:0] data);
    ring_word(1'b1, 1'b1, {hop, cmd, line, address});
    ring_word(1'b1, 1'b0, data[31:16]);
    ring_word(1'b1, 1'b0, data[15:0]);
    repeat (2) ring_word(1'b0, 1'b0, 16'd0);
  endtask

  // line config: [0] enable, [1] adapt, [6:2] step
  task automatic configure_lines();
    ring_frame(4'd0, CMD_WRITE, 2'd0, LINE_CONFIG, {25'd0, 5'd10, 1'b1, 1'b1});
    ring_frame(4'd0, CMD_WRITE, 2'd1, LINE_CONFIG, {25'd0, 5'd0,  1'b1, 1'b1});
    ring_frame(4'd0, CMD_WRITE, 2'd2, LINE_CONFIG, {25'd0, 5'd4,  1'b0, 1'b1});
    ring_frame(4'd0, CMD_WRITE, 2'd3, LINE_CONFIG, {25'd0, 5'd0,  1'b0, 1'b0});
  endtask

  // The node ignores the words of the first two ring_clk edges after a
  // release, so every sequence starts at the third.
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (3) @(posedge ring_clk);

    // start coefficient and line settings
    ring_frame(4'd0, CMD_WRITE, 2'd0, COEF_ADDR,   32'h0000_0005);
    ring_frame(4'd0, CMD_WRITE, 2'd0, COEF_WDATA,  32'h0123_4567);
    ring_frame(4'd0, CMD_WRITE, 2'd0, COEF_CTRL,   32'h0000_0001);
    configure_lines();

    // reads and a frame for another block
    ring_frame(4'd0, CMD_READ,  2'd0, LINE_STATUS, 32'd0);
    ring_frame(4'd0, CMD_READ,  2'd0, COEF_CTRL,   32'd0);
    ring_frame(4'd3, CMD_WRITE, 2'd1, LINE_CONFIG, 32'h0000_0003);

    // ring_rst_n alone, which disables every line until it is configured again
    wait (core_edges >= RING_RESET_AT);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    $display("xcheck: ring_rst_n alone low at %0.2f ns, after ring_clk edge %0d", $realtime, ring_edges);
    #(RESET_NS);
    ring_rst_n = 1'b1;
    $display("xcheck: ring_rst_n released at %0.2f ns, after ring_clk edge %0d", $realtime, ring_edges);
    ring_reset_done = 1'b1;
    repeat (3) @(posedge ring_clk);
    configure_lines();
    ring_frame(4'd0, CMD_READ,  2'd2, LINE_STATUS, 32'd0);

    // coefficient read and a line change during traffic
    wait (core_edges >= LATE_FRAMES_AT);
    ring_frame(4'd0, CMD_WRITE, 2'd1, COEF_ADDR,   32'h0000_0107);
    ring_frame(4'd0, CMD_WRITE, 2'd1, COEF_CTRL,   32'h0000_0002);
    ring_frame(4'd0, CMD_WRITE, 2'd3, LINE_CONFIG, {25'd0, 5'd2,  1'b1, 1'b1});
    repeat (40) @(posedge ring_clk);
    ring_frame(4'd0, CMD_READ,  2'd1, COEF_RDATA,  32'd0);
    ring_frame(4'd0, CMD_READ,  2'd3, LINE_STATUS, 32'd0);
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    wait (core_edges >= RUN_CYCLES);
    $display("xcheck: %0d clk edges, %0d ring_clk edges", core_edges, ring_edges);
    if (ready_cycle != 0 && ready_again != 0)
      $display("xcheck: tx_ready first high at clk edge %0d, and at %0d after rst_n alone",
               ready_cycle, ready_again);
    $display("xcheck: %0d transmit, %0d receive samples, %0d residuals, %0d ring words out",
             tx_sent, rx_sent, residuals, ring_words);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (NETLIST && is_scan_out(index))
        $display("xcheck: %s not checked, a netlist drives it from the last flop of a scan chain",
                 output_name(index));
      else if (unknown[index] != 0)
        $display("FAIL xcheck: %s unknown at %0d of %0d checked edges",
                 output_name(index), unknown[index], checked[index]);
      else if (checked[index] == 0)
        $display("FAIL xcheck: %s never checked, its valid was never high", output_name(index));
      else
        $display("PASS xcheck: %s known at %0d checked edges", output_name(index), checked[index]);
    end

    if (!core_reset_done || !ring_reset_done)
      $display("FAIL xcheck: the run ended before both resets alone were released");
    if (ready_cycle == 0 || ready_again == 0)
      $display("FAIL xcheck: tx_ready did not rise after every core reset");
    if (tx_sent == 0 || rx_sent == 0)
      $display("FAIL xcheck: no stream traffic, tx_ready or rx_ready never rose");

    $finish;
  end

endmodule
