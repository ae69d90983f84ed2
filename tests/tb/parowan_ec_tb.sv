// =============================================================================
// parowan_ec_tb.sv  Self-checking top-level testbench of parowan_ec
// =============================================================================

`timescale 1ns/1ps

module parowan_ec_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  LINES          = 4;
  localparam int  LANES_MIN      = 12;
  localparam int  LANES_MAX      = 16;
  localparam int  TAPS_MAX       = 16 * LANES_MAX;
  localparam int  SAMPLE_CYCLES  = 72;
  localparam int  STAGGER_CYCLES = 18;
  localparam int  LEAD_CYCLES    = 36;
  localparam int  CLEAR_CYCLES   = 256;
  localparam int  LATENCY_FIXED  = 27;
  localparam int  LATENCY_MARGIN = 33;
  localparam int  RETIRE_WAIT    = 2500;
  localparam int  READY_TIMEOUT  = 2000;
  localparam int  STALL_TIMEOUT  = 20000;
  localparam int  QUIET_CYCLES   = 1500;
  localparam int  WATCHDOG_NS    = 2_500_000;
  localparam int  ERROR_LIMIT    = 4;
  localparam int  RING_EDGES     = 2;
  localparam int  RING_IGNORED   = 2;
  localparam int  POLL_LIMIT     = 200;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS  = 7.37;
  localparam real RESET_MIN_NS   = 200.0;

  // Stream pairing limits and the pairing run. Within the limits a transmit
  // word waits only for a free cycle of its history store, which the filter
  // leaves every second cycle, so one sample period is ample. A receive word
  // waits at most for the line-block in its line's full buffer to be filtered
  // behind three others, 4 x 256 cycles plus four line switches of 4 cycles.
  localparam int  LEAD_LIMIT     = 192;
  localparam int  LAG_LIMIT      = 16;
  localparam int  PAIRING_BLOCKS = 8;
  localparam int  BUILD_BLOCKS   = 3;
  localparam int  SETTLE_BLOCKS  = 2;
  localparam int  TX_HOLD_LIMIT  = 72;
  localparam int  RX_HOLD_LIMIT  = 1040;

  // register addresses
  localparam logic [7:0] LINE_CONFIG = 8'h00;
  localparam logic [7:0] COEF_ADDR   = 8'h01;
  localparam logic [7:0] COEF_WDATA  = 8'h02;
  localparam logic [7:0] COEF_CTRL   = 8'h03;
  localparam logic [7:0] COEF_RDATA  = 8'h04;
  localparam logic [7:0] LINE_STATUS = 8'h05;

  // ring commands
  localparam int CMD_READ     = 0;
  localparam int CMD_WRITE    = 1;
  localparam int CMD_ANSWERED = 2;

  // record kinds
  localparam int REC_CFG  = 0;
  localparam int REC_COEF = 1;
  localparam int REC_CHK  = 2;

  // source schedules
  localparam int SCHED_STAGGERED = 0;
  localparam int SCHED_ALIGNED   = 1;
  localparam int SCHED_LEAD      = 2;
  localparam int SCHED_RANDOM    = 3;
  localparam int SCHED_PAIRING   = 4;

  // ring output checks
  localparam int RING_FULL         = 0;
  localparam int RING_FLAGS        = 1;
  localparam int RING_VALID        = 2;
  localparam int RING_CAPTURE_HIGH = 3;
  localparam int RING_CAPTURE_LOW  = 4;

  localparam int NO_LIMIT = 1 << 30;

  typedef struct {
    int          segment;
    int          kind;
    int          line;
    int          block;
    int          tap;
    logic [31:0] value;
  } record_t;

  typedef struct {
    int block;
    int line;
    int first;
    int count;
  } group_t;

  typedef struct {
    logic        valid;
    logic        start;
    logic [15:0] data;
    int          check;
  } ring_word_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        tx_valid       = 1'b0;
  logic        tx_ready;
  logic [1:0]  tx_line        = '0;
  logic [11:0] tx_data        = '0;
  logic        rx_valid       = 1'b0;
  logic        rx_ready;
  logic [1:0]  rx_line        = '0;
  logic [15:0] rx_data        = '0;
  logic        res_valid;
  logic        res_ready      = 1'b1;
  logic [1:0]  res_line;
  logic [15:0] res_data;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        ring_in_valid  = 1'b0;
  logic        ring_in_start  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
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
  // Run options and reporting
  // ===========================================================================

  string       test_name = "";
  string       run_name  = "";
  string       case_name = "";
  string       vec_dir   = "tests/cases";
  int unsigned seed      = 1;
  real         period_ns = 12.58;
  int          errors    = 0;
  longint      cycle     = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d, %0t: %s", run_name, cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", run_name, errors);
      $finish;
    end
  endfunction

  int          residuals_checked = 0;
  int          residuals_free    = 0;
  int          ring_words_checked = 0;
  int          ring_reads        = 0;
  int          coef_reads_in_traffic = 0;
  int          tx_held_cycles    = 0;
  int          rx_held_cycles    = 0;
  int          res_held_cycles   = 0;

  task automatic finish_run();
    $display("%s: %0d residuals checked against the vectors, %0d against the reference model, %0d ring words checked, %0d register reads, %0d cycles",
             run_name, residuals_checked, residuals_free, ring_words_checked, ring_reads, cycle);
    $display("%s: held off %0d transmit, %0d receive and %0d residual cycles, %0d coefficient reads in traffic",
             run_name, tx_held_cycles, rx_held_cycles, res_held_cycles, coef_reads_in_traffic);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
    $finish;
  endtask

  // xorshift32, so that every simulator draws the same sequence
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [15:0] rand16();
    return 16'(rand32());
  endfunction

  // ===========================================================================
  // Vector files
  // ===========================================================================

  int          lanes          = 0;
  int          taps           = 0;
  int          quarter_taps   = 0;
  int          last_tap       = 0;
  int          latency_limit  = 0;
  int          segment_count  = 0;
  int          segment_blocks [$];
  record_t     records        [$];
  logic [11:0] vec_tx         [int];
  logic [15:0] vec_rx         [int];
  logic [15:0] vec_res        [int];
  int          vec_tx_count   [int];
  int          vec_rx_count   [int];

  function automatic int sample_key(int segment, int line, int n);
    return (segment << 24) | (line << 20) | n;
  endfunction

  // The latency limit scales with N. It is the budget of 27 fixed cycles, four
  // filter passes of 16 x N cycles and N transfers, plus 33 cycles of margin,
  // which gives 1,100 cycles at N = 16.
  function automatic void block_sizes();
    taps          = 16 * lanes;
    quarter_taps  = taps / 4;
    last_tap      = taps - 1;
    latency_limit = LATENCY_FIXED + 4 * taps + lanes + LATENCY_MARGIN;
  endfunction

  task automatic load_case(string name);
    string       path;
    string       text;
    string       word;
    string       file_case;
    int          file;
    int          line_number;
    int          fields;
    int          segment;
    int          line;
    int          block;
    int          n;
    int          count;
    int          enable;
    int          adapt;
    int          step;
    int          previous;
    bit          case_seen;
    logic [31:0] tap;
    logic [31:0] value;
    record_t     record;

    path = {vec_dir, "/", name, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s cannot be opened", path));
      finish_run();
    end

    segment     = -1;
    line_number = 0;
    previous    = -1;
    case_seen   = 1'b0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#") continue;
      if ($sscanf(text, "%s", word) != 1) continue;

      if (!case_seen && word != "case") begin
        fail($sformatf("%s:%0d: record before the case record", path, line_number));
        continue;
      end

      case (word)
        "case": begin
          if ($sscanf(text, "case %s %d", file_case, lanes) != 2 || file_case != name ||
              lanes < LANES_MIN || lanes > LANES_MAX) begin
            fail($sformatf("%s:%0d: case record '%s' is not case %s with %0d to %0d lanes",
                           path, line_number, text, name, LANES_MIN, LANES_MAX));
            finish_run();
          end
          block_sizes();
          case_seen = 1'b1;
        end
        "segment": begin
          if ($sscanf(text, "segment %d", n) != 1 || n != segment + 1)
            fail($sformatf("%s:%0d: segment %0d out of sequence", path, line_number, n));
          segment = n;
          segment_blocks.push_back(0);
          previous = -1;
        end
        "blocks": begin
          if (segment < 0 || $sscanf(text, "blocks %d", count) != 1 || count <= 0)
            fail($sformatf("%s:%0d: unparsed blocks record", path, line_number));
          else
            segment_blocks[segment] = count;
        end
        "cfg", "coef", "chk": begin
          record.segment = segment;
          record.tap     = 0;
          if (word == "cfg") begin
            record.kind = REC_CFG;
            if ($sscanf(text, "cfg %d %d %h %h %d", line, block, enable, adapt, step) != 5 ||
                enable > 1 || adapt > 1 || step < 0 || step > 31)
              fail($sformatf("%s:%0d: unparsed cfg record", path, line_number));
            record.value = {25'd0, 5'(step), 1'(adapt), 1'(enable)};
          end else begin
            record.kind = (word == "coef") ? REC_COEF : REC_CHK;
            if (word == "coef")
              fields = $sscanf(text, "coef %d %d %h %h", line, block, tap, value);
            else
              fields = $sscanf(text, "chk %d %d %h %h", line, block, tap, value);
            if (fields != 4 || tap >= 32'(taps))
              fail($sformatf("%s:%0d: unparsed %s record", path, line_number, word));
            record.tap   = int'(tap);
            record.value = value;
          end
          record.line  = line;
          record.block = block;
          if (segment < 0 || line < 0 || line >= LINES || block < 0 || block > segment_blocks[segment])
            fail($sformatf("%s:%0d: record outside segment, line or block range", path, line_number));
          if (block * LINES + line < previous)
            fail($sformatf("%s:%0d: records not sorted by block and line", path, line_number));
          previous = block * LINES + line;
          records.push_back(record);
        end
        "tx", "rx", "res": begin
          if (word == "tx")
            fields = $sscanf(text, "tx %d %d %h", line, n, value);
          else if (word == "rx")
            fields = $sscanf(text, "rx %d %d %h", line, n, value);
          else
            fields = $sscanf(text, "res %d %d %h", line, n, value);
          if (fields != 3 || segment < 0 || line < 0 || line >= LINES ||
              n < 0 || n >= lanes * segment_blocks[segment] || value > (word == "tx" ? 32'hfff : 32'hffff))
            fail($sformatf("%s:%0d: unparsed %s record", path, line_number, word));
          else if (word == "tx") begin
            vec_tx[sample_key(segment, line, n)] = value[11:0];
            vec_tx_count[segment * LINES + line]++;
          end else if (word == "rx") begin
            vec_rx[sample_key(segment, line, n)] = value[15:0];
            vec_rx_count[segment * LINES + line]++;
          end else
            vec_res[sample_key(segment, line, n)] = value[15:0];
        end
        default:
          fail($sformatf("%s:%0d: unparsed line '%s'", path, line_number, text));
      endcase
    end
    $fclose(file);

    segment_count = segment + 1;
    if (segment_count == 0) fail($sformatf("%s holds no segment", path));

    // whole streams and whole residual blocks
    for (int s = 0; s < segment_count; s++) begin
      for (int l = 0; l < LINES; l++) begin
        if (vec_tx_count[s * LINES + l] != lanes * segment_blocks[s] || vec_rx_count[s * LINES + l] != lanes * segment_blocks[s])
          fail($sformatf("%s: segment %0d line %0d has %0d tx and %0d rx samples, expected %0d", path, s, l,
                         vec_tx_count[s * LINES + l], vec_rx_count[s * LINES + l], lanes * segment_blocks[s]));
        for (int b = 0; b < segment_blocks[s]; b++) begin
          count = 0;
          for (int i = 0; i < lanes; i++)
            if (vec_res.exists(sample_key(s, l, lanes * b + i))) count++;
          if (count != 0 && count != lanes)
            fail($sformatf("%s: segment %0d line %0d block %0d has %0d of %0d residuals", path, s, l, b, count, lanes));
        end
      end
    end
    if (errors != 0) finish_run();
  endtask

  // ===========================================================================
  // Stream sources
  // ===========================================================================

  int          seg             = 0;
  int          schedule        = SCHED_STAGGERED;
  bit          random_gaps     = 1'b0;
  bit          res_ready_random = 1'b0;
  int          res_stall       = 0;
  longint      base_cycle      = 0;
  bit          pair_relaxed    = 1'b0;
  int          tx_limit        [LINES];
  int          rx_limit        [LINES];
  int          hold            [LINES];
  int          shift           [LINES];

  bit          tx_busy         = 1'b0;
  int          tx_cur_line;
  int          tx_cur_n;
  int          tx_next         [LINES];
  int          tx_sent         [LINES];
  bit          rx_busy         = 1'b0;
  int          rx_cur_line;
  int          rx_cur_n;
  int          rx_next         [LINES];
  int          rx_sent         [LINES];
  int          lead_samples    [LINES];
  int          lag_samples     [LINES];
  int          tx_turn         = 0;
  int          rx_turn         = 0;

  function automatic longint release_cycle(bit receive, int line, int n);
    longint at;
    case (schedule)
      SCHED_STAGGERED: at = n * SAMPLE_CYCLES + line * STAGGER_CYCLES;
      SCHED_ALIGNED:   at = n * SAMPLE_CYCLES + line;
      SCHED_LEAD:      at = n * SAMPLE_CYCLES + line + (receive ? LEAD_CYCLES : 0);
      default:         at = 0;
    endcase
    return base_cycle + shift[line] + at;
  endfunction

  // samples beyond the vectors are random, and kept for the reference model
  function automatic logic [11:0] tx_sample(int line, int n);
    int key = sample_key(seg, line, n);
    if (!vec_tx.exists(key)) vec_tx[key] = 12'(rand32());
    return vec_tx[key];
  endfunction

  function automatic logic [15:0] rx_sample(int line, int n);
    int key = sample_key(seg, line, n);
    if (!vec_rx.exists(key)) vec_rx[key] = rand16();
    return vec_rx[key];
  endfunction

  // transmit sample n must be transferred no later than receive sample n
  function automatic bit paired(int line, int n);
    if (tx_sent[line] > n) return 1'b1;
    return tx_busy && tx_cur_line == line && tx_cur_n == n && (tx_ready || pair_relaxed);
  endfunction

  function automatic int pick_line(bit receive);
    int     best;
    int     first;
    int     line;
    int     n;
    longint at;
    longint best_at;
    best    = -1;
    best_at = 0;
    first   = rand_range(0, LINES - 1);
    for (int k = 0; k < LINES; k++) begin
      line = (first + k) % LINES;
      n    = receive ? rx_next[line] : tx_next[line];
      if (n >= (receive ? rx_limit[line] : tx_limit[line]) || n >= hold[line]) continue;
      at = release_cycle(receive, line, n);
      if (at > cycle) continue;
      if (receive && !paired(line, n)) continue;
      if (best < 0 || at < best_at) begin
        best    = line;
        best_at = at;
      end
    end
    return best;
  endfunction

  // Pairing sources, with every line due at base_cycle + 72 n. A leading line
  // offers transmit sample n once receive sample n - lead is in, a lagging
  // line once receive sample n + lag - 1 is in, so each sits on its limit.
  function automatic bit pair_tx_available(int line, int n);
    int wanted;
    if (n >= tx_limit[line] || n >= hold[line]) return 1'b0;
    if (cycle < base_cycle + longint'(n - lead_samples[line]) * SAMPLE_CYCLES) return 1'b0;
    if (lag_samples[line] > 0) begin
      wanted = n + lag_samples[line] - 1;
      if (wanted > rx_limit[line] - 1) wanted = rx_limit[line] - 1;
      return rx_sent[line] > wanted;
    end
    return lead_samples[line] == 0 || rx_sent[line] > n - lead_samples[line];
  endfunction

  function automatic bit pair_rx_available(int line, int n);
    if (n >= rx_limit[line] || n >= hold[line]) return 1'b0;
    if (cycle < base_cycle + longint'(n) * SAMPLE_CYCLES) return 1'b0;
    return tx_sent[line] > n - lag_samples[line];
  endfunction

  // transmit in round-robin order, receive in the fixed order 0 to 3
  function automatic int pair_pick(bit receive);
    int line;
    for (int k = 0; k < LINES; k++) begin
      line = ((receive ? rx_turn : tx_turn) + k) % LINES;
      if (receive && rx_next[line] < rx_limit[line])
        return pair_rx_available(line, rx_next[line]) ? line : -1;
      if (!receive && pair_tx_available(line, tx_next[line]))
        return line;
    end
    return -1;
  endfunction

  always @(negedge clk) begin : sources
    int line;

    // transmit stream
    if (!tx_busy) begin
      if (schedule == SCHED_PAIRING) line = pair_pick(1'b0);
      else line = (random_gaps && rand32() % 3 == 0) ? -1 : pick_line(1'b0);
      if (line >= 0) begin
        tx_turn     = (line + 1) % LINES;
        tx_busy     = 1'b1;
        tx_cur_line = line;
        tx_cur_n    = tx_next[line];
        tx_next[line]++;
        tx_valid    = 1'b1;
        tx_line     = 2'(line);
        tx_data     = tx_sample(line, tx_cur_n);
      end else begin
        tx_valid    = 1'b0;
        tx_line     = 2'(rand32());
        tx_data     = 12'(rand32());
      end
    end

    // receive stream
    if (!rx_busy) begin
      if (schedule == SCHED_PAIRING) line = pair_pick(1'b1);
      else line = (random_gaps && rand32() % 3 == 0) ? -1 : pick_line(1'b1);
      if (line >= 0) begin
        rx_turn     = (line + 1) % LINES;
        rx_busy     = 1'b1;
        rx_cur_line = line;
        rx_cur_n    = rx_next[line];
        rx_next[line]++;
        rx_valid    = 1'b1;
        rx_line     = 2'(line);
        rx_data     = rx_sample(line, rx_cur_n);
      end else begin
        rx_valid    = 1'b0;
        rx_line     = 2'(rand32());
        rx_data     = rand16();
      end
    end

    // residual ready, with now and then a long stall
    if (res_stall > 0) begin
      res_stall--;
      res_ready = 1'b0;
    end else if (res_ready_random) begin
      res_ready = (rand32() % 8) < 5;
      if (rand32() % 1024 == 0) res_stall = rand_range(100, 1200);
    end else
      res_ready = 1'b1;
  end

  // ===========================================================================
  // Stream monitor
  // ===========================================================================

  int          exp_n          [LINES][$];
  int          res_seen_n     [LINES];
  longint      rx_block_cycle [int];
  logic [15:0] model_res      [int];
  bit          burst_open     = 1'b0;
  int          burst_line;
  int          burst_count;
  int          run_words      = 0;
  bit          res_waiting    = 1'b0;
  logic [1:0]  res_held_line;
  logic [15:0] res_held_data;
  int          latency_max    = 0;
  bit          latency_checked = 1'b0;
  longint      rx_first_cycle [LINES];
  longint      rx_last_cycle  [LINES];
  int          rx_beats       [LINES];
  int          sample_cycles_max = 0;

  // pairing run: word waits, steady-state rate and the stall watchdog
  int          tx_word_wait   = 0;
  int          rx_word_wait   = 0;
  int          tx_wait_max    = 0;
  int          rx_wait_max    = 0;
  int          steady_from    = NO_LIMIT;
  longint      steady_first   [LINES];
  longint      steady_last    [LINES];
  int          steady_beats   [LINES];
  int          late_max       = 0;
  bit          stall_watch    = 1'b0;
  longint      last_move      = 0;

  // core reset and clear
  bit          tx_up          = 1'b1;
  bit          rx_up          = 1'b1;
  longint      core_release_cycle = 0;
  bit          ready_timed_out = 1'b0;

  function automatic void check_residual();
    int          n;
    int          key;
    int          complete;
    logic [15:0] expected;

    if (!res_valid) begin
      if (burst_open)
        fail($sformatf("res_valid fell after %0d residuals of line %0d, short of the N = %0d of the vectors",
                       burst_count, burst_line, lanes));
      burst_open  = 1'b0;
      res_waiting = 1'b0;
      run_words   = 0;
      return;
    end

    if (!rst_n || !tx_up || !rx_up) begin
      fail("res_valid high during reset or the clear");
      return;
    end

    // a new line-block must be due
    if (!burst_open) begin
      if (int'(res_line) != burst_line) run_words = 0;
      burst_line  = int'(res_line);
      burst_count = 0;
      complete    = (tx_sent[burst_line] < rx_sent[burst_line]) ? tx_sent[burst_line] : rx_sent[burst_line];
      if (exp_n[burst_line].size() == 0) begin
        fail($sformatf("residual of line %0d when none is due (data %h)", burst_line, res_data));
        return;
      end
      n = exp_n[burst_line][0];

      // A burst that runs on past N words means that the design's N is not the
      // one of the vectors. Stop here, because every later check would fail.
      if (complete < n + lanes && run_words > 0) begin
        fail($sformatf("line %0d gave more than %0d residuals in one burst (%0d samples in): the design's line-block length N differs from the vectors, which give N = %0d",
                       burst_line, run_words, complete, lanes));
        $display("BENCH FAIL %s: stopped at the line-block length mismatch", run_name);
        $finish;
        return;
      end
      if (complete < n + lanes) begin
        fail($sformatf("residual of line %0d before its line-block is complete (next expected sample %0d, %0d samples in)",
                       burst_line, n, complete));
        return;
      end
      burst_open = 1'b1;
    end else if (int'(res_line) != burst_line) begin
      fail($sformatf("res_line changed from %0d to %0d within a line-block", burst_line, res_line));
    end

    // held word
    if (res_waiting && (res_line != res_held_line || res_data != res_held_data))
      fail($sformatf("residual changed before its transfer: line %0d data %h, then line %0d data %h",
                     res_held_line, res_held_data, res_line, res_data));

    if (!res_ready) begin
      res_waiting   = 1'b1;
      res_held_line = res_line;
      res_held_data = res_data;
      return;
    end

    // transfer
    res_waiting = 1'b0;
    burst_count++;
    run_words++;
    if (burst_count == lanes) burst_open = 1'b0;
    n   = exp_n[burst_line].pop_front();
    key = sample_key(seg, burst_line, n);
    if (vec_res.exists(key)) begin
      expected = vec_res[key];
      residuals_checked++;
    end else begin
      expected = model_res[key];
      residuals_free++;
    end
    if (res_data !== expected)
      fail($sformatf("segment %0d line %0d residual of sample %0d: expected %h, got %h", seg, burst_line, n, expected, res_data));
    res_seen_n[burst_line] = n;
    if (n % lanes == lanes - 1 && rx_block_cycle.exists(burst_line * 65536 + n / lanes)) begin
      int latency = int'(cycle - rx_block_cycle[burst_line * 65536 + n / lanes]);
      if (latency > latency_max) latency_max = latency;
      if (latency_checked && latency > latency_limit)
        fail($sformatf("line %0d block %0d residual latency %0d cycles, limit %0d", burst_line, n / lanes, latency, latency_limit));
    end
  endfunction

  // a line-block is modelled once both halves of its last pair are in
  function automatic void pair_complete(int line, int n);
    if (n % lanes != lanes - 1) return;
    rx_block_cycle[line * 65536 + n / lanes] = cycle;
    model_block(line, n / lanes);
  endfunction

  function automatic void stall_report();
    string counts = "";
    for (int line = 0; line < LINES; line++)
      counts = {counts, $sformatf(", line %0d tx %0d/%0d rx %0d/%0d", line,
                                  tx_sent[line], tx_limit[line], rx_sent[line], rx_limit[line])};
    fail($sformatf("no transmit or receive word moved for %0d cycles (tx_valid %b line %0d, rx_valid %b line %0d)%s",
                   STALL_TIMEOUT, tx_valid, tx_line, rx_valid, rx_line, counts));
  endfunction

  always @(posedge clk) begin : stream_monitor
    int line;
    int n;
    int late;
    cycle++;

    // reset and clear
    if (!rst_n) begin
      if (tx_ready || rx_ready) fail($sformatf("tx_ready %b rx_ready %b during rst_n", tx_ready, rx_ready));
    end else if (!tx_up || !rx_up) begin
      n = int'(cycle - core_release_cycle);
      if (tx_ready && !tx_up) begin
        if (n < CLEAR_CYCLES) fail($sformatf("tx_ready rose %0d cycles after rst_n rose, before the clear", n));
        tx_up = 1'b1;
      end
      if (rx_ready && !rx_up) begin
        if (n < CLEAR_CYCLES) fail($sformatf("rx_ready rose %0d cycles after rst_n rose, before the clear", n));
        rx_up = 1'b1;
      end
      if (n > READY_TIMEOUT && !ready_timed_out) begin
        ready_timed_out = 1'b1;
        fail($sformatf("tx_ready %b rx_ready %b still low %0d cycles after rst_n rose", tx_ready, rx_ready, n));
      end
    end

    check_residual();
    if (tx_valid && !tx_ready) tx_held_cycles++;
    if (rx_valid && !rx_ready) rx_held_cycles++;
    if (res_valid && !res_ready) res_held_cycles++;

    // held-off cycles of each offered word
    if (tx_busy && tx_valid && !tx_ready) tx_word_wait++;
    if (rx_busy && rx_valid && !rx_ready) rx_word_wait++;
    if (tx_word_wait > tx_wait_max) tx_wait_max = tx_word_wait;
    if (rx_word_wait > rx_wait_max) rx_wait_max = rx_word_wait;
    if (schedule == SCHED_PAIRING && tx_word_wait == TX_HOLD_LIMIT + 1)
      fail($sformatf("transmit sample %0d of line %0d held off over %0d cycles", tx_cur_n, tx_cur_line, TX_HOLD_LIMIT));
    if (schedule == SCHED_PAIRING && rx_word_wait == RX_HOLD_LIMIT + 1)
      fail($sformatf("receive sample %0d of line %0d held off over %0d cycles", rx_cur_n, rx_cur_line, RX_HOLD_LIMIT));

    // transfers
    if (tx_valid && tx_ready) begin
      line = tx_cur_line;
      n    = tx_cur_n;
      if (!tx_busy) fail("transmit transfer without an offered sample");
      tx_word_wait = 0;
      tx_sent[line]++;
      tx_busy = 1'b0;
      if (rx_sent[line] > n) pair_complete(line, n);
    end
    if (rx_valid && rx_ready) begin
      line = rx_cur_line;
      n    = rx_cur_n;
      if (!rx_busy) fail("receive transfer without an offered sample");
      if (tx_sent[line] <= n - lag_samples[line] && !pair_relaxed)
        fail($sformatf("bench sent receive sample %0d of line %0d ahead of its transmit sample", n, line));
      rx_word_wait = 0;
      rx_sent[line]++;
      rx_busy = 1'b0;
      if (tx_sent[line] > n) pair_complete(line, n);
      if (rx_beats[line] == 0) rx_first_cycle[line] = cycle;
      rx_last_cycle[line] = cycle;
      rx_beats[line]++;

      // rate after the lead has settled
      if (n >= steady_from) begin
        if (steady_beats[line] == 0) steady_first[line] = cycle;
        steady_last[line] = cycle;
        steady_beats[line]++;
        late = int'(cycle - base_cycle) - n * SAMPLE_CYCLES;
        if (late > late_max) late_max = late;
      end
    end
    if (pair_relaxed && tx_sent[0] > 0) pair_relaxed = 1'b0;

    // stall watchdog
    if (stall_watch) begin
      if ((tx_valid && tx_ready) || (rx_valid && rx_ready) || segment_done()) last_move = cycle;
      else if (cycle - last_move >= STALL_TIMEOUT) begin
        stall_report();
        finish_run();
      end
    end
  end

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  // A word taken at edge k is loaded into the output register at edge k + 2,
  // so the bench, which samples just before each edge, sees it at edge k + 3.
  localparam int RING_DEPTH = RING_EDGES + 1;

  bit          ring_in_lenient = 1'b0;
  ring_word_t  ring_pipe [RING_DEPTH];
  int          ring_skip       = 0;
  int          ring_pos        = 0;
  bit          ring_reading    = 1'b0;
  longint      ring_edge       = 0;
  int          ring_captures   = 0;
  logic [15:0] ring_capture_high;
  logic [15:0] ring_capture_low;

  function automatic logic [15:0] header(int hop, int cmd, int line, int addr);
    return {4'(hop), 2'(cmd), 2'(line), 8'(addr)};
  endfunction

  function automatic void ring_flush();
    for (int i = 0; i < RING_DEPTH; i++) ring_pipe[i] = '{valid: 1'b0, start: 1'b0, data: '0, check: RING_VALID};
  endfunction

  always @(negedge ring_rst_n) ring_flush();
  always @(posedge ring_rst_n) ring_skip = RING_IGNORED;

  always @(posedge ring_clk) begin : ring_monitor
    ring_word_t expected;
    ring_word_t taken;
    logic [3:0] hop;
    logic [1:0] cmd;
    ring_edge++;

    // returned word
    expected = ring_pipe[0];
    if (ring_out_valid !== expected.valid ||
        (expected.check != RING_VALID && ring_out_start !== expected.start) ||
        (expected.check == RING_FULL && expected.valid && ring_out_data !== expected.data))
      fail($sformatf("ring output at edge %0d: expected valid %b start %b data %h, got valid %b start %b data %h",
                     ring_edge, expected.valid, expected.start,
                     expected.data, ring_out_valid, ring_out_start, ring_out_data));
    if (expected.check == RING_FULL && expected.valid) ring_words_checked++;
    if (expected.check == RING_CAPTURE_HIGH) ring_capture_high = ring_out_data;
    if (expected.check == RING_CAPTURE_LOW) begin
      ring_capture_low = ring_out_data;
      ring_captures++;
      ring_reads++;
    end
    for (int i = 0; i < RING_DEPTH - 1; i++) ring_pipe[i] = ring_pipe[i + 1];

    // word taken at this edge
    taken = '{valid: 1'b0, start: 1'b0, data: ring_in_data, check: RING_FLAGS};
    if (!ring_rst_n || ring_skip > 0) begin
      taken.check = RING_VALID;
      ring_pos    = 0;
      if (ring_rst_n) ring_skip--;
    end else if (!ring_in_valid) begin
      ring_pos = 0;
    end else if (ring_in_start) begin
      hop          = ring_in_data[15:12];
      cmd          = ring_in_data[11:10];
      ring_reading = (hop == 0 && cmd == 2'(CMD_READ));
      taken        = '{valid: 1'b1, start: 1'b1, check: RING_FULL,
                       data: {hop - 4'd1, (hop == 0 && cmd < 2) ? 2'(CMD_ANSWERED) : cmd, ring_in_data[9:0]}};
      ring_pos     = 1;
    end else begin
      taken = '{valid: 1'b1, start: 1'b0, data: ring_in_data, check: RING_FULL};
      if (ring_pos == 1 || ring_pos == 2) begin
        if (ring_reading) taken.check = (ring_pos == 1) ? RING_CAPTURE_HIGH : RING_CAPTURE_LOW;
        ring_pos = (ring_pos == 2) ? 0 : ring_pos + 1;
      end
    end
    if (ring_in_lenient && taken.check != RING_VALID) taken.check = RING_FLAGS;
    ring_pipe[RING_DEPTH - 1] = taken;
  end

  // ===========================================================================
  // Ring register access
  // ===========================================================================

  // bench copy of the ring registers
  logic [6:0]  line_config [LINES];
  logic [9:0]  coef_addr_reg;
  logic [31:0] coef_wdata_reg;
  logic [31:0] coef_rdata_reg;

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // Residuals and block-LMS updates from the equations of the specification,
  // for samples beyond the vectors and as a cross-check of the vectors. A
  // line-block is computed once its last receive sample is in, with the
  // configuration of the ring, which is only written while the line is paused.
  logic [31:0] model_coef [LINES][TAPS_MAX];

  // coefficients as each line-block found them, for reads made in traffic
  logic [31:0] model_coef_at [longint];

  function automatic longint coef_key(int line, int block, int tap);
    return (longint'(line) << 32) | (longint'(block) << 8) | longint'(tap);
  endfunction

  function automatic longint model_x(int line, int n);
    if (n < 0) return 0;
    return longint'($signed(vec_tx[sample_key(seg, line, n)]));
  endfunction

  function automatic void model_block(int line, int block);
    logic [6:0] setting;
    longint     accumulator;
    longint     residual;
    longint     gradient;
    longint     weight;
    longint     rounding;
    longint     error [LANES_MAX];
    int         n;
    int         key;
    int         step;

    setting = line_config[line];
    for (int k = 0; k < taps; k++) model_coef_at[coef_key(line, block, k)] = model_coef[line][k];
    if (!setting[0]) begin
      for (int i = 0; i < lanes; i++)
        if (vec_res.exists(sample_key(seg, line, lanes * block + i)))
          fail($sformatf("segment %0d line %0d block %0d: the vectors hold residuals of a disabled line-block", seg, line, block));
      return;
    end

    // filter and residual
    for (int i = 0; i < lanes; i++) begin
      n           = lanes * block + i;
      key         = sample_key(seg, line, n);
      accumulator = 0;
      for (int k = 0; k < taps; k++)
        accumulator += longint'($signed(model_coef[line][k][31:16])) * model_x(line, n - k);
      residual = longint'($signed(vec_rx[key])) - ((accumulator + 1024) >>> 11);
      if (residual > 32767) residual = 32767;
      if (residual < -32768) residual = -32768;
      error[i] = residual;
      if (vec_res.exists(key)) begin
        if (vec_res[key] !== 16'(residual))
          fail($sformatf("segment %0d line %0d sample %0d: reference model gives %h, the vectors %h",
                         seg, line, n, 16'(residual), vec_res[key]));
      end else begin
        model_res[key] = 16'(residual);
        exp_n[line].push_back(n);
      end
    end

    // update of one quarter of the taps
    if (!setting[1]) return;
    step     = int'(setting[6:2]);
    rounding = (step > 0) ? (longint'(1) <<< (step - 1)) : 0;
    for (int k = quarter_taps * (block % 4); k < quarter_taps * (block % 4 + 1); k++) begin
      gradient = 0;
      for (int i = 0; i < lanes; i++) gradient += error[i] * model_x(line, lanes * block + i - k);
      weight = longint'($signed(model_coef[line][k])) + ((gradient + rounding) >>> step);
      if (weight > 64'sh7fff_ffff) weight = 64'sh7fff_ffff;
      if (weight < -64'sh8000_0000) weight = -64'sh8000_0000;
      model_coef[line][k] = 32'(weight);
    end
  endfunction

  function automatic void ring_registers_reset();
    for (int line = 0; line < LINES; line++) line_config[line] = '0;
    coef_addr_reg  = '0;
    coef_wdata_reg = '0;
    coef_rdata_reg = '0;
  endfunction

  task automatic ring_drive(logic valid, logic start, logic [15:0] data, bit lenient = 1'b0);
    ring_call(OP_WORD, {13'd0, lenient, start, valid}, {16'd0, data});
  endtask

  task automatic ring_idle(int cycles = 1);
    ring_call(OP_IDLE, cycles, '0);
  endtask

  task automatic ring_frame(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2);
    ring_call(OP_FRAME, {16'd0, word0}, {word1, word2});
  endtask

  task automatic reg_write(logic [7:0] addr, int line, logic [31:0] data);
    ring_call(OP_WRITE, {16'd0, header(0, CMD_WRITE, line, addr)}, data);
    case (addr)
      LINE_CONFIG: line_config[line] = data[6:0];
      COEF_ADDR:   coef_addr_reg     = data[9:0];
      COEF_WDATA:  coef_wdata_reg    = data;
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [7:0] addr, int line, output logic [31:0] data);
    ring_call(OP_READ, {16'd0, header(0, CMD_READ, line, addr)}, '0);
    data = ring_result;
  endtask

  task automatic reg_check(logic [7:0] addr, int line, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, line, data);
    if (data !== expected)
      fail($sformatf("%s: register %h line %0d read %h, expected %h", what, addr, line, data, expected));
  endtask

  task automatic coef_wait(string what);
    logic [31:0] data;
    int          polls;
    ring_idle(2);
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      reg_read(COEF_CTRL, rand_range(0, 3), data);
      if (data[31:1] != 0) fail($sformatf("%s: COEF_CTRL read %h, bits 31:1 must be zero", what, data));
      if (!data[0]) break;
    end
    if (polls == POLL_LIMIT) begin
      fail($sformatf("%s: COEF_CTRL busy did not clear", what));
      finish_run();
    end
  endtask

  task automatic coef_write(int line, int tap, logic [31:0] value);
    reg_write(COEF_ADDR, rand_range(0, 3), {22'd0, 2'(line), 8'(tap)});
    reg_write(COEF_WDATA, rand_range(0, 3), value);
    reg_write(COEF_CTRL, rand_range(0, 3), 32'd1);
    coef_wait($sformatf("write of line %0d tap %0d", line, tap));
    model_coef[line][tap] = value;
  endtask

  task automatic coef_read(int line, int tap, output logic [31:0] value);
    reg_write(COEF_ADDR, rand_range(0, 3), {22'd0, 2'(line), 8'(tap)});
    reg_write(COEF_CTRL, rand_range(0, 3), 32'd2);
    coef_wait($sformatf("read of line %0d tap %0d", line, tap));
    reg_read(COEF_RDATA, rand_range(0, 3), value);
    coef_rdata_reg = value;
  endtask

  task automatic coef_check(int line, int tap, logic [31:0] expected, string what);
    logic [31:0] value;
    coef_read(line, tap, value);
    if (value !== expected)
      fail($sformatf("%s: line %0d tap %0d read back %h, expected %h", what, line, tap, value, expected));
  endtask

  // LINE_STATUS once the acknowledge is in
  task automatic status_wait(int line, int block, string what);
    logic [31:0] data;
    int          polls;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      reg_read(LINE_STATUS, line, data);
      if (!data[16]) break;
    end
    if (polls == POLL_LIMIT) begin
      fail($sformatf("%s: LINE_STATUS of line %0d still pending", what, line));
      finish_run();
    end
    if (data[15:0] != 16'(block) || data[30:17] != 0)
      fail($sformatf("%s: LINE_STATUS of line %0d read %h, expected block %0d", what, line, data, block));
  endtask

  task automatic core_reset_flag_wait(string what);
    logic [31:0] data;
    int          polls;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      reg_read(LINE_STATUS, rand_range(0, 3), data);
      if (data[31]) break;
    end
    if (polls == POLL_LIMIT) fail($sformatf("%s: LINE_STATUS core_reset not set after the core reset", what));
  endtask

  task automatic core_reset_flag_clear(string what);
    logic [31:0] data;
    reg_write(LINE_STATUS, rand_range(0, 3), 32'h8000_0000);
    for (int line = 0; line < LINES; line++) begin
      reg_read(LINE_STATUS, line, data);
      if (data[31]) fail($sformatf("%s: core_reset still set after a write of 1", what));
    end
  endtask

  // ===========================================================================
  // Ring checks
  // ===========================================================================

  // a read returns the word that the line-block acknowledged in LINE_STATUS will use
  task automatic coef_read_in_traffic();
    logic [31:0] value;
    int          line;
    int          tap;
    line = rand_range(0, LINES - 1);
    tap  = rand_range(0, last_tap);
    coef_wait("coefficient read in traffic");
    coef_read(line, tap, value);
    coef_read_check(line, tap, value);
  endtask

  task automatic coef_read_check(int line, int tap, logic [31:0] value);
    logic [31:0] status;
    logic [31:0] expected;
    int          block;
    reg_read(LINE_STATUS, line, status);
    block    = int'(status[15:0]);
    expected = model_coef_at.exists(coef_key(line, block, tap)) ? model_coef_at[coef_key(line, block, tap)]
                                                                 : model_coef[line][tap];
    if (status[16] || value !== expected)
      fail($sformatf("coefficient read in traffic: line %0d tap %0d for block %0d (LINE_STATUS %h) read %h, expected %h",
                     line, tap, block, status, value, expected));
    coef_reads_in_traffic++;
  endtask

  // frames that change nothing in the block, with every returned word checked
  task automatic ring_chatter();
    int          line;
    int          kind;
    logic [7:0]  addr;
    logic [31:0] expected;
    line = rand_range(0, LINES - 1);
    kind = (live_reads && rand_range(0, 3) != 0) ? 7 : rand_range(0, 9);
    case (kind)
      2: begin
        addr     = LINE_CONFIG;
        expected = {25'd0, line_config[line]};
      end
      3: begin
        addr     = COEF_ADDR;
        expected = {22'd0, coef_addr_reg};
      end
      4: begin
        addr     = COEF_WDATA;
        expected = coef_wdata_reg;
      end
      default: begin
        addr     = 8'(rand_range(6, 255));
        expected = 32'd0;
      end
    endcase
    if (kind <= 1)
      ring_frame(header(kind == 0 ? rand_range(1, 15) : 0, rand_range(2 * kind, 3), line, rand_range(0, 255)), rand16(), rand16());
    else if (kind <= 5)
      reg_check(addr, line, expected, "read during traffic");
    else if (kind == 6)
      ring_drive(1'b1, 1'b0, rand16());
    else
      coef_read_in_traffic();
    ring_idle(rand_range(1, 2));
  endtask

  // frames for other blocks, answered and reserved frames, stray words
  task automatic ring_forwarding();
    logic [6:0] config_before [LINES];
    for (int line = 0; line < LINES; line++) config_before[line] = line_config[line];

    for (int hop = 0; hop < 16; hop++)
      for (int cmd = 0; cmd < 4; cmd++)
        if (hop != 0 || cmd >= 2) begin
          ring_frame(header(hop, cmd, rand_range(0, 3), (cmd == CMD_WRITE) ? LINE_CONFIG : rand_range(0, 255)),
                     rand16(), rand16());
          if (rand_range(0, 1) == 1) ring_idle(rand_range(1, 3));
        end
    ring_idle(1);

    // stray words around a frame
    repeat (3) ring_drive(1'b1, 1'b0, rand16());
    ring_frame(header(3, CMD_WRITE, 1, LINE_CONFIG), rand16(), rand16());
    ring_drive(1'b1, 1'b0, rand16());
    ring_idle(2);

    // incomplete frames are not carried out
    ring_drive(1'b1, 1'b1, header(0, CMD_WRITE, 2, LINE_CONFIG), 1'b1);
    ring_drive(1'b1, 1'b0, 16'h0000, 1'b1);
    ring_idle(2);
    ring_drive(1'b1, 1'b1, header(0, CMD_WRITE, 3, LINE_CONFIG), 1'b1);
    ring_idle(2);
    ring_drive(1'b1, 1'b1, header(0, CMD_WRITE, 0, COEF_WDATA), 1'b1);
    ring_drive(1'b1, 1'b0, 16'h5a5a, 1'b1);
    ring_idle(3);

    for (int line = 0; line < LINES; line++)
      reg_check(LINE_CONFIG, line, {25'd0, config_before[line]}, "LINE_CONFIG after frames not addressed to the block");
    reg_check(COEF_WDATA, 0, coef_wdata_reg, "COEF_WDATA after an incomplete frame");
  endtask

  // reads and writes of every register
  task automatic ring_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [6:0]  config_values [LINES];
    logic [7:0]  unused_addresses [7] = '{8'h06, 8'h07, 8'h08, 8'h10, 8'h45, 8'h80, 8'hff};
    int          edge_taps [4];
    int          line;

    edge_taps = '{0, quarter_taps - 1, quarter_taps, last_tap};

    // reset values
    for (line = 0; line < LINES; line++) begin
      reg_check(LINE_CONFIG, line, 32'd0, "LINE_CONFIG after reset");
      reg_read(LINE_STATUS, line, data);
      if (data[30:0] != 0) fail($sformatf("LINE_STATUS of line %0d read %h before any change", line, data));
    end
    reg_check(COEF_ADDR, 0, 32'd0, "COEF_ADDR after reset");
    reg_check(COEF_WDATA, 1, 32'd0, "COEF_WDATA after reset");
    reg_check(COEF_CTRL, 2, 32'd0, "COEF_CTRL after reset");
    reg_check(COEF_RDATA, 3, 32'd0, "COEF_RDATA after reset");

    // unused addresses
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], rand_range(0, 3), rand32());
      reg_check(unused_addresses[i], rand_range(0, 3), 32'd0, "unused address");
    end

    // per-line configuration
    for (int round = 0; round < 3; round++) begin
      for (line = 0; line < LINES; line++) begin
        value = rand32();
        config_values[line] = value[6:0];
        reg_write(LINE_CONFIG, line, value);
      end
      for (line = 0; line < LINES; line++)
        reg_check(LINE_CONFIG, line, {25'd0, config_values[line]}, "LINE_CONFIG read-back");
    end
    for (line = 0; line < LINES; line++) reg_write(LINE_CONFIG, line, 32'd0);
    for (line = 0; line < LINES; line++) reg_check(LINE_CONFIG, line, 32'd0, "LINE_CONFIG cleared");
    for (line = 0; line < LINES; line++) status_wait(line, 0, "configuration before traffic");

    // coefficient address and data, read-only and write-1-to-clear bits
    for (int round = 0; round < 4; round++) begin
      value = rand32();
      reg_write(COEF_ADDR, rand_range(0, 3), value);
      reg_check(COEF_ADDR, rand_range(0, 3), {22'd0, value[9:0]}, "COEF_ADDR read-back");
      value = rand32();
      reg_write(COEF_WDATA, rand_range(0, 3), value);
      reg_check(COEF_WDATA, rand_range(0, 3), value, "COEF_WDATA read-back");
    end
    reg_write(COEF_RDATA, 1, 32'hdead_beef);
    reg_check(COEF_RDATA, 2, coef_rdata_reg, "COEF_RDATA after a write");
    reg_write(LINE_STATUS, 0, 32'h7fff_ffff);
    reg_read(LINE_STATUS, 0, data);
    if (data != 32'd0) fail($sformatf("LINE_STATUS read %h after a write of 7fffffff", data));
    reg_write(COEF_CTRL, 3, 32'd0);
    reg_check(COEF_CTRL, 3, 32'd0, "COEF_CTRL after a write of 0");

    // coefficients at the quarter edges of every line
    for (line = 0; line < LINES; line++)
      foreach (edge_taps[i]) begin
        value = rand32();
        coef_write(line, edge_taps[i], value);
        coef_check(line, edge_taps[i], value, "coefficient read-back");
      end

    // both command bits: the write wins and COEF_RDATA keeps the last read
    value = rand32();
    reg_write(COEF_ADDR, 0, {22'd0, 2'd2, 8'd17});
    reg_write(COEF_WDATA, 0, value);
    reg_write(COEF_CTRL, 0, 32'd3);
    coef_wait("command with both bits");
    reg_check(COEF_RDATA, 1, coef_rdata_reg, "COEF_RDATA after a write command");
    coef_check(2, 17, value, "command with both bits");

    // zero coefficients for the vectors
    for (line = 0; line < LINES; line++)
      foreach (edge_taps[i]) coef_write(line, edge_taps[i], 32'd0);
    coef_write(2, 17, 32'd0);
    coef_check(2, 17, 32'd0, "coefficient cleared");
    for (line = 0; line < LINES; line++) status_wait(line, 0, "coefficients before traffic");
  endtask

  // Released 10 ns after a rising edge of ring_clk, so that the next falling
  // edge drives the word taken at the first edge after the release.
  task automatic ring_reset_pulse(real width_ns);
    @(posedge ring_clk);
    #(10.0);
    ring_rst_n = 1'b0;
    ring_registers_reset();
    #(1.0);
    if (ring_out_valid) fail("ring_out_valid not low 1 ns after ring_rst_n fell");
    #(width_ns - 1.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_registers_check(string what);
    logic [31:0] data;
    for (int line = 0; line < LINES; line++) begin
      reg_check(LINE_CONFIG, line, {25'd0, line_config[line]}, what);
      reg_read(LINE_STATUS, line, data);
      if (data[31:17] != 0) fail($sformatf("%s: LINE_STATUS of line %0d read %h", what, line, data));
    end
    reg_check(COEF_ADDR, 0, 32'd0, what);
    reg_check(COEF_WDATA, 0, 32'd0, what);
    reg_check(COEF_CTRL, 0, 32'd0, what);
    reg_check(COEF_RDATA, 0, 32'd0, what);
  endtask

  // a write frame starting at the first, second or third edge after the release
  task automatic ring_words_after_release(int variant, int line, logic [6:0] value);
    logic [15:0] word0;
    word0 = header(0, CMD_WRITE, line, LINE_CONFIG);
    if (variant >= 1) ring_idle(1);
    if (variant >= 2) ring_idle(1);
    ring_drive(1'b1, 1'b1, word0);
    ring_drive(1'b1, 1'b0, 16'd0);
    ring_drive(1'b1, 1'b0, {9'd0, value});
    ring_idle(1);
    if (variant >= 2) line_config[line] = value;
  endtask

  // ring resets swept across the handshake of a coefficient write
  task automatic ring_reset_sweep(int block);
    logic [31:0] original;
    logic [31:0] current;
    logic [31:0] value;
    logic [6:0]  saved [LINES];
    longint      begin_edge;
    int          span;
    int          target;
    int          tap;
    int          taken;

    target = 0;
    for (int line = LINES - 1; line >= 0; line--)
      if (line_config[line][1:0] == 2'b11) target = line;
    for (int line = 0; line < LINES; line++) saved[line] = line_config[line];
    tap = rand_range(0, last_tap);
    coef_read(target, tap, original);

    // length of an undisturbed command
    reg_write(COEF_CTRL, 0, 32'd2);
    begin_edge = ring_edge;
    coef_wait("reference command");
    span = int'(ring_edge - begin_edge);
    if (span > 40) span = 40;

    taken = 0;
    for (int delay = 0; delay <= span; delay++) begin
      value = rand32();
      reg_write(COEF_ADDR, 0, {22'd0, 2'(target), 8'(tap)});
      reg_write(COEF_WDATA, 0, value);
      ring_frame(header(0, CMD_WRITE, 0, COEF_CTRL), 16'd0, 16'd1);
      ring_idle(1);
      repeat (delay) @(posedge ring_clk);
      ring_reset_pulse(RESET_MIN_NS);
      ring_words_after_release(delay % 3, target, 7'(rand32()));
      ring_registers_check($sformatf("ring registers after a ring reset %0d edges into a command", delay));

      // whole or not at all
      coef_read(target, tap, current);
      if (current === value) begin
        taken++;
        coef_write(target, tap, original);
      end else if (current !== original)
        fail($sformatf("ring reset %0d edges into a write of %h: tap %0d of line %0d holds %h, expected %h or %h",
                       delay, value, tap, target, current, original, value));
    end
    coef_check(target, tap, original, "tap restored after the ring reset sweep");
    $display("ring reset sweep: %0d of %0d writes completed, %0d edges per undisturbed command", taken, span + 1, span);

    // configuration before the lines resume
    for (int line = 0; line < LINES; line++) reg_write(LINE_CONFIG, line, {25'd0, saved[line]});
    for (int line = 0; line < LINES; line++) status_wait(line, block, "configuration rewritten after ring resets");
  endtask

  // a coefficient write held across the clear that follows a core reset
  task automatic clear_checks(int target, logic [31:0] value, bit keep, logic [31:0] rdata_before, string what);
    logic [31:0] data;

    reg_read(COEF_CTRL, 1, data);
    if (data != 32'd1) fail($sformatf("%s: COEF_CTRL read %h during the clear, expected busy", what, data));
    reg_write(COEF_ADDR, 2, {22'd0, 2'(target ^ 1), 8'd7});
    reg_write(COEF_CTRL, 2, 32'd2);
    reg_check(COEF_ADDR, 0, {22'd0, 2'(target ^ 1), 8'd7}, $sformatf("%s: COEF_ADDR written while busy", what));
    reg_read(COEF_CTRL, 1, data);
    if (data != 32'd1) fail($sformatf("%s: COEF_CTRL read %h during the clear, expected busy", what, data));
    if (tx_up || rx_up) fail($sformatf("%s: ready rose before the checks made during the clear", what));

    // core_reset flag, written with 0 and then with 1
    core_reset_flag_wait(what);
    reg_write(LINE_STATUS, rand_range(0, 3), 32'h7fff_ffff);
    reg_read(LINE_STATUS, rand_range(0, 3), data);
    if (!data[31]) fail($sformatf("%s: core_reset cleared by a write of 0", what));
    core_reset_flag_clear(what);

    coef_wait(what);
    reg_check(COEF_RDATA, 0, rdata_before, $sformatf("%s: COEF_RDATA after the write command", what));
    coef_check(target, last_tap, value, $sformatf("%s: tap %0d written across the clear", what, last_tap));
    coef_check(target ^ 1, 7, 32'd0, $sformatf("%s: tap addressed while busy", what));
    if (!keep) coef_write(target, last_tap, 32'd0);
  endtask

  // random register traffic ahead of a reset
  task automatic ring_random_step();
    case (rand_range(0, 3))
      0: begin
        reg_write(COEF_ADDR, 0, rand32());
        reg_write(COEF_CTRL, 0, 32'd2);
      end
      1: reg_write(COEF_WDATA, 0, rand32());
      default: ring_chatter();
    endcase
  endtask

  // ===========================================================================
  // Ring agent
  // ===========================================================================

  // Every ring word of the run is driven by this one process. Verilator
  // inlines timed tasks at each call site, so callers only queue a request.
  localparam int OP_IDLE  = 0;
  localparam int OP_WORD  = 1;
  localparam int OP_FRAME = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ  = 4;

  typedef struct {
    int          op;
    logic [31:0] word;
    logic [31:0] data;
  } ring_request_t;

  ring_request_t ring_queue [$];
  int            ring_issued    = 0;
  int            ring_completed = 0;
  logic [31:0]   ring_result;
  event          ring_kick;
  event          ring_done;

  initial begin : ring_agent
    ring_request_t request;
    logic [15:0]   words [3];
    int            count;
    int            answered;
    forever begin
      while (ring_queue.size() == 0) @(ring_kick);
      request = ring_queue.pop_front();

      // words of the request
      case (request.op)
        OP_IDLE: count = 0;
        OP_WORD: begin
          count    = 1;
          words[0] = request.data[15:0];
        end
        default: begin
          count    = 3;
          words[0] = request.word[15:0];
          words[1] = (request.op == OP_READ) ? rand16() : request.data[31:16];
          words[2] = (request.op == OP_READ) ? rand16() : request.data[15:0];
        end
      endcase
      for (int i = 0; i < count; i++) begin
        @(negedge ring_clk);
        ring_in_valid   = (request.op == OP_WORD) ? request.word[0] : 1'b1;
        ring_in_start   = (request.op == OP_WORD) ? request.word[1] : (i == 0);
        ring_in_lenient = (request.op == OP_WORD) ? request.word[2] : 1'b0;
        ring_in_data    = words[i];
      end

      // idle words, and for a read until the answer is in
      count    = (request.op == OP_IDLE) ? int'(request.word) : (request.op == OP_WRITE) ? 1 : 0;
      answered = ring_captures;
      for (int i = 0; i < count || (request.op == OP_READ && ring_captures == answered && i < RING_DEPTH + 2); i++) begin
        @(negedge ring_clk);
        ring_in_valid   = 1'b0;
        ring_in_start   = 1'b0;
        ring_in_lenient = 1'b0;
        ring_in_data    = rand16();
      end
      if (request.op == OP_READ) begin
        if (ring_captures == answered) fail($sformatf("no answer to the ring read %h", request.word[15:0]));
        ring_result = {ring_capture_high, ring_capture_low};
      end

      ring_completed++;
      -> ring_done;
    end
  end

  task automatic ring_call(int op, logic [31:0] word, logic [31:0] data);
    int ticket;
    ring_queue.push_back('{op: op, word: word, data: data});
    ring_issued++;
    ticket = ring_issued;
    -> ring_kick;
    while (ring_completed < ticket) @(ring_done);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // keep reset edges clear of clock edges, so that no run depends on a race
  task automatic away_from_edges();
    real t;
    real half;
    real clk_phase;
    real ring_phase;
    half = period_ns / 2.0;
    for (int i = 0; i < 16; i++) begin
      t          = $realtime;
      clk_phase  = t - half * $floor(t / half);
      ring_phase = (t - RING_PHASE_NS) - (RING_PERIOD_NS / 2.0) * $floor((t - RING_PHASE_NS) / (RING_PERIOD_NS / 2.0));
      if (clk_phase > 0.8 && clk_phase < half - 0.8 && ring_phase > 0.8 && ring_phase < RING_PERIOD_NS / 2.0 - 0.8) break;
      #(0.9);
    end
  endtask

  // restart both sources of every line at sample 0 of a segment
  function automatic void sources_restart(int segment, bit preoffer);
    seg          = segment;
    tx_busy      = 1'b0;
    rx_busy      = 1'b0;
    base_cycle   = cycle;
    pair_relaxed = preoffer;
    burst_open   = 1'b0;
    res_waiting  = 1'b0;
    tx_word_wait = 0;
    rx_word_wait = 0;
    tx_turn      = 0;
    rx_turn      = 0;
    steady_from  = NO_LIMIT;
    rx_block_cycle.delete();
    model_coef_at.delete();
    for (int line = 0; line < LINES; line++) begin
      tx_next[line]      = 0;
      tx_sent[line]      = 0;
      rx_next[line]      = 0;
      rx_sent[line]      = 0;
      lead_samples[line] = 0;
      lag_samples[line]  = 0;
      steady_beats[line] = 0;
      shift[line]        = 0;
      hold[line]         = (preoffer && line == 0) ? 1 : 0;
      tx_limit[line]     = (segment < segment_count) ? lanes * segment_blocks[segment] : 0;
      rx_limit[line]     = tx_limit[line];
      res_seen_n[line]   = -1;
      rx_beats[line]     = 0;
      for (int tap = 0; tap < TAPS_MAX; tap++) model_coef[line][tap] = '0;
      exp_n[line].delete();
      for (int n = 0; n < tx_limit[line]; n++)
        if (vec_res.exists(sample_key(segment, line, n))) exp_n[line].push_back(n);
    end
  endfunction

  // both resets when both is set, else rst_n alone
  task automatic reset_pulse(real width_ns, bit both, int next_segment, bit preoffer);
    away_from_edges();
    rst_n = 1'b0;
    if (both) begin
      ring_rst_n = 1'b0;
      ring_registers_reset();
    end
    tx_up           = 1'b0;
    rx_up           = 1'b0;
    ready_timed_out = 1'b0;
    sources_restart(next_segment, preoffer);
    #(1.0);
    if (tx_ready || rx_ready || res_valid || (both && ring_out_valid))
      fail($sformatf("tx_ready %b rx_ready %b res_valid %b ring_out_valid %b not low 1 ns after the reset",
                     tx_ready, rx_ready, res_valid, ring_out_valid));
    #(width_ns - 1.0);
    rst_n = 1'b1;
    if (both) ring_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic wait_ready(string what);
    for (int i = 0; i < READY_TIMEOUT + 10 && !(tx_up && rx_up); i++) @(posedge clk);
    if (!(tx_up && rx_up)) begin
      fail($sformatf("%s: ready did not rise after the clear", what));
      finish_run();
    end
  endtask

  // ring reset released first, so that core_reset is recorded
  task automatic power_on();
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    tx_up      = 1'b0;
    rx_up      = 1'b0;
    ring_registers_reset();
    sources_restart(0, 1'b0);
    #(300.0);
    @(posedge ring_clk);
    #(10.0);
    ring_rst_n = 1'b1;
    #(100.0);
    away_from_edges();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    ring_idle(RING_IGNORED + 1);
    core_reset_flag_wait("power-on");
    core_reset_flag_clear("power-on");
    wait_ready("power-on");
  endtask

  // ===========================================================================
  // Segments and the pause protocol
  // ===========================================================================

  group_t      groups [$];
  int          pauses [LINES][$];
  int          sweep_block  = 0;
  int          extra_blocks = 0;
  bit          chatter      = 1'b0;
  bit          live_reads   = 1'b0;

  function automatic void hold_update(int line);
    hold[line] = (pauses[line].size() > 0) ? lanes * pauses[line][0] : NO_LIMIT;
  endfunction

  function automatic void build_groups(int segment);
    int sweep_at;
    groups.delete();
    for (int line = 0; line < LINES; line++) pauses[line].delete();
    foreach (records[i]) begin
      if (records[i].segment != segment) continue;
      if (groups.size() > 0 && groups[$].block == records[i].block &&
          (groups[$].line == records[i].line || records[i].block == 0))
        groups[$].count++;
      else
        groups.push_back('{block: records[i].block, line: records[i].line, first: i, count: 1});
    end

    // the ring reset sweep pauses every line, ahead of the records of its block
    if (segment == 0 && sweep_block > 0) begin
      sweep_at = groups.size();
      for (int g = groups.size() - 1; g >= 0; g--)
        if (groups[g].block >= sweep_block) sweep_at = g;
      groups.insert(sweep_at, '{block: sweep_block, line: -1, first: 0, count: 0});
    end

    foreach (groups[g])
      for (int line = 0; line < LINES; line++)
        if (groups[g].block > 0 && (groups[g].line == line || groups[g].line < 0)) pauses[line].push_back(groups[g].block);
  endfunction

  function automatic void resume_line(int line);
    longint next_at;
    void'(pauses[line].pop_front());
    hold_update(line);
    next_at = release_cycle(1'b0, line, tx_next[line]);
    if (schedule != SCHED_RANDOM && next_at < cycle + 2)
      shift[line] += int'((cycle + 2 - next_at + SAMPLE_CYCLES - 1) / SAMPLE_CYCLES) * SAMPLE_CYCLES;
  endfunction

  task automatic wait_paused(int line, int block);
    longint limit;
    limit = cycle + STALL_TIMEOUT + lanes * block * SAMPLE_CYCLES;
    while (tx_sent[line] < lanes * block || rx_sent[line] < lanes * block) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("line %0d did not take its samples up to %0d (tx %0d, rx %0d sent)",
                       line, lanes * block - 1, tx_sent[line], rx_sent[line]));
        finish_run();
      end
    end
  endtask

  // a disabled line-block is taken as retired a fixed time after the pause
  task automatic wait_started(int line, int block, longint paused_at);
    longint limit;
    limit = cycle + STALL_TIMEOUT;
    if (vec_res.exists(sample_key(seg, line, lanes * block))) begin
      while (res_seen_n[line] < lanes * block) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("line %0d block %0d gave no residual", line, block));
          finish_run();
        end
      end
    end else
      while (cycle < paused_at + RETIRE_WAIT) @(posedge clk);
  endtask

  task automatic apply_records(int first, int count, int block, string what);
    record_t     record;
    bit          changed [LINES];
    logic [31:0] value;
    for (int line = 0; line < LINES; line++) changed[line] = 1'b0;
    for (int i = first; i < first + count; i++) begin
      record = records[i];
      case (record.kind)
        REC_CFG: begin
          reg_write(LINE_CONFIG, record.line, record.value | (32'(rand16()) << 7));
          changed[record.line] = 1'b1;
        end
        REC_COEF: begin
          coef_write(record.line, record.tap, record.value);
          changed[record.line] = 1'b1;
        end
        default: begin
          coef_read(record.line, record.tap, value);
          if (value !== record.value)
            fail($sformatf("%s: chk of line %0d tap %0d before block %0d: expected %h, got %h",
                           what, record.line, record.tap, block, record.value, value));
        end
      endcase
    end
    for (int line = 0; line < LINES; line++)
      if (changed[line])
        status_wait(line, block, $sformatf("%s, changes at block %0d", what, block));
  endtask

  function automatic bit segment_done();
    for (int line = 0; line < LINES; line++)
      if (tx_sent[line] < tx_limit[line] || rx_sent[line] < rx_limit[line] || exp_n[line].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // any residual in the quiet stretch after the last one is flagged by the monitor
  task automatic wait_segment_done(string what);
    longint limit;
    longint quiet_end;
    limit     = cycle + STALL_TIMEOUT + tx_limit[0] * SAMPLE_CYCLES;
    quiet_end = 0;
    while (quiet_end == 0 || cycle < quiet_end) begin
      if (chatter) ring_chatter();
      else @(posedge clk);
      if (quiet_end == 0 && segment_done()) quiet_end = cycle + QUIET_CYCLES;
      if (quiet_end == 0 && cycle > limit) begin
        for (int line = 0; line < LINES; line++)
          fail($sformatf("%s: line %0d sent tx %0d/%0d rx %0d/%0d, %0d residuals outstanding", what, line,
                         tx_sent[line], tx_limit[line], rx_sent[line], rx_limit[line], exp_n[line].size()));
        finish_run();
      end
    end
  endtask

  function automatic void note_sample_cycles();
    int  figure;
    real span;
    for (int line = 0; line < LINES; line++) begin
      if (rx_beats[line] < 2) continue;
      span   = real'(rx_last_cycle[line] - rx_first_cycle[line] - shift[line]) / real'(rx_beats[line] - 1);
      figure = int'($ceil(span - 1.0e-9));
      if (figure > sample_cycles_max) sample_cycles_max = figure;
    end
  endfunction

  // traffic starts after the block-0 records
  task automatic start_traffic(string what);
    wait_ready(what);
    base_cycle = cycle + 2;
    for (int line = 0; line < LINES; line++) begin
      hold_update(line);
      if (seg == segment_count - 1) begin
        tx_limit[line] += lanes * extra_blocks;
        rx_limit[line] += lanes * extra_blocks;
      end
    end
  endtask

  // block-0 records, traffic and every later change of one segment
  task automatic run_segment(int segment);
    string  what;
    longint paused_at;
    bit     started;
    what    = $sformatf("segment %0d", segment);
    started = 1'b0;
    build_groups(segment);
    foreach (groups[g]) begin
      if (groups[g].block > 0 && !started) begin
        start_traffic(what);
        started = 1'b1;
      end
      if (groups[g].line < 0) begin
        for (int line = 0; line < LINES; line++) wait_paused(line, groups[g].block);
        paused_at = cycle;
        for (int line = 0; line < LINES; line++) wait_started(line, groups[g].block - 1, paused_at);
        ring_reset_sweep(groups[g].block);
        for (int line = 0; line < LINES; line++) resume_line(line);
      end else begin
        if (groups[g].block > 0) begin
          wait_paused(groups[g].line, groups[g].block);
          wait_started(groups[g].line, groups[g].block - 1, cycle);
        end
        apply_records(groups[g].first, groups[g].count, groups[g].block, what);
        if (groups[g].block > 0) resume_line(groups[g].line);
      end
    end
    if (!started) start_traffic(what);
    wait_segment_done(what);
    note_sample_cycles();
  endtask

  // random samples beyond the vectors, checked against the reference model
  function automatic void tail_traffic(int samples_min, int samples_max, int short_line);
    int extra;
    for (int line = 0; line < LINES; line++) begin
      extra              = rand_range(samples_min, samples_max);
      tx_limit[line]    += extra;
      rx_limit[line]    += extra - ((line == short_line) ? 1 : 0);
      hold[line]         = NO_LIMIT;
    end
  endfunction

  task automatic wait_tail(string what);
    longint limit;
    limit = cycle + STALL_TIMEOUT;
    for (int line = 0; line < LINES; line++)
      while (tx_sent[line] < tx_limit[line] || rx_sent[line] < rx_limit[line]) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("%s: extra samples of line %0d not taken", what, line));
          finish_run();
        end
      end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // between segments once the traffic has stopped
  task automatic plain_boundary(int segment);
    string what;
    what = $sformatf("core reset before segment %0d", segment);
    reset_pulse(RESET_MIN_NS, 1'b0, segment, 1'b0);
    core_reset_flag_wait(what);
    core_reset_flag_clear(what);
  endtask

  // in mid-traffic, with a coefficient write pending across the clear
  task automatic mid_traffic_boundary(int segment);
    logic [31:0] value;
    logic [31:0] rdata_before;
    bit          keep;
    int          target;
    string       what;
    what   = $sformatf("core reset before segment %0d", segment);
    target = -1;
    foreach (records[i])
      if (records[i].segment == segment && records[i].block == 0 && records[i].kind == REC_COEF &&
          records[i].tap == last_tap && target < 0) target = records[i].line;
    if (target < 0) target = segment % LINES;

    // extra samples, and one receive sample short on the target line
    tail_traffic(8, 40, target);
    wait_tail(what);
    repeat (rand_range(0, 900)) @(posedge clk);

    // the last-tap record of the next segment, or a value of the bench's own
    keep  = 1'b0;
    value = rand32();
    foreach (records[i])
      if (records[i].segment == segment && records[i].block == 0 && records[i].kind == REC_COEF &&
          records[i].line == target && records[i].tap == last_tap) begin
        value = records[i].value;
        keep  = 1'b1;
      end
    reg_write(COEF_ADDR, 0, {22'd0, 2'(target), 8'(last_tap)});
    reg_write(COEF_WDATA, 0, value);
    rdata_before = coef_rdata_reg;

    // command started inside the reset pulse, or right after it
    if (segment % 2 == 1) begin
      @(posedge ring_clk);
      #(3.0);
      fork
        reset_pulse(RESET_MIN_NS, 1'b0, segment, 1'b1);
        reg_write(COEF_CTRL, 3, 32'd1);
      join
    end else begin
      reset_pulse(RESET_MIN_NS, 1'b0, segment, 1'b1);
      reg_write(COEF_CTRL, 3, 32'd1);
    end
    model_coef[target][last_tap] = value;
    clear_checks(target, value, keep, rdata_before, what);
  endtask

  // Coefficient reads against a line-block start of the same line: the last
  // sample pair of a line-block is released at a delay swept across the
  // command's handshake, in a quarter of taps that the line-block updates.
  task automatic command_race_sweep();
    logic [31:0] value;
    int          line;
    int          block;
    int          tap;
    int          delay;
    longint      limit;
    for (int i = 0; i < 56; i++) begin
      line  = i % LINES;
      delay = 14 + i / 2;
      if (line_config[line][1:0] != 2'b11) continue;
      block = tx_limit[line] / lanes;

      // one more line-block, short of its last pair
      tx_limit[line] += lanes;
      rx_limit[line] += lanes;
      hold[line]      = tx_limit[line] - 1;
      limit           = cycle + STALL_TIMEOUT;
      while (tx_sent[line] < hold[line] || rx_sent[line] < hold[line] || exp_n[line].size() > 0) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("command sweep: line %0d did not finish block %0d", line, block - 1));
          finish_run();
        end
      end
      repeat (RETIRE_WAIT / 4) @(posedge clk);

      // read command, and the line-block made ready at the swept delay
      tap = quarter_taps * (block % 4) + rand_range(0, quarter_taps - 1);
      reg_write(COEF_ADDR, rand_range(0, 3), {22'd0, 2'(line), 8'(tap)});
      fork
        reg_write(COEF_CTRL, rand_range(0, 3), 32'd2);
        begin
          repeat (delay) @(posedge clk);
          hold[line] = NO_LIMIT;
        end
      join
      coef_wait("command sweep");
      reg_read(COEF_RDATA, rand_range(0, 3), value);
      coef_read_check(line, tap, value);
    end
  endtask

  task automatic run_case();
    for (int s = 0; s < segment_count; s++) begin
      if (s > 0) begin
        if (test_name == "reset_core") mid_traffic_boundary(s);
        else plain_boundary(s);
      end
      run_segment(s);
    end
  endtask

  // random traffic and ring frames, then both resets in the middle of a frame
  task automatic random_start();
    longint limit;
    real    when;
    sources_restart(segment_count, 1'b0);
    for (int line = 0; line < LINES; line++) begin
      reg_write(LINE_CONFIG, line, rand32() | 32'h1);
      repeat (2) coef_write(line, rand_range(0, last_tap), rand32() >> rand_range(0, 8));
    end
    for (int line = 0; line < LINES; line++) begin
      tx_limit[line] = lanes * rand_range(3, 6) + rand_range(0, lanes - 1);
      rx_limit[line] = tx_limit[line] - rand_range(0, 1);
      hold[line]     = NO_LIMIT;
    end
    limit = cycle + rand_range(3000, 6000);
    while (cycle < limit) ring_random_step();

    when = 25.0 + real'(rand_range(0, 100));
    fork
      repeat (6) begin
        ring_frame(header(rand_range(1, 15), rand_range(0, 3), rand_range(0, 3), rand_range(0, 255)), rand16(), rand16());
        ring_idle(rand_range(0, 1));
      end
      begin
        #(when);
        reset_pulse(RESET_MIN_NS, 1'b1, 0, 1'b0);
      end
    join
    ring_idle(RING_IGNORED + 1);
  endtask

  // ===========================================================================
  // Pairing run
  // ===========================================================================

  int lead_option = LEAD_LIMIT;

  // Line 0 leads from the clear when lead_block is 0, else from that block on.
  task automatic pairing_part(int part, logic [LINES-1:0] enable, logic [LINES-1:0] adapt, int lead_block, int lag_line);
    string      what;
    logic [6:0] setting [LINES];
    real        rate;
    real        rate_max;
    what = $sformatf("pairing part %0d", part);

    // both resets and the configuration
    if (part > 0) begin
      reset_pulse(RESET_MIN_NS, 1'b1, segment_count + part, 1'b0);
      ring_idle(RING_IGNORED + 1);
      wait_ready(what);
    end else
      sources_restart(segment_count, 1'b0);
    for (int line = 0; line < LINES; line++) begin
      setting[line] = {5'(rand_range(6, 12)), adapt[line], enable[line]};
      reg_write(LINE_CONFIG, line, {25'd0, setting[line]});
    end
    for (int line = 0; line < LINES; line++) status_wait(line, 0, what);

    // Traffic. The extra transmit samples of the leading line and receive
    // samples of the lagging line keep both on their limits to the last pair.
    tx_wait_max = 0;
    rx_wait_max = 0;
    late_max    = 0;
    latency_max = 0;
    base_cycle  = cycle + 2;
    steady_from = lanes * (lead_block + SETTLE_BLOCKS);
    for (int line = 0; line < LINES; line++) begin
      tx_limit[line]    = lanes * PAIRING_BLOCKS + ((line == 0) ? lead_option : 0);
      rx_limit[line]    = lanes * PAIRING_BLOCKS + ((line == lag_line) ? LAG_LIMIT - 1 : 0);
      lag_samples[line] = (line == lag_line) ? LAG_LIMIT : 0;
      hold[line]        = NO_LIMIT;
    end
    last_move   = cycle;
    stall_watch = 1'b1;
    while (rx_sent[0] < lanes * lead_block) @(posedge clk);
    lead_samples[0] = lead_option;
    wait_segment_done(what);
    stall_watch = 1'b0;

    // rate over the steady part
    rate_max = 0.0;
    for (int line = 0; line < LINES; line++) begin
      if (steady_beats[line] < 2) begin
        fail($sformatf("%s: line %0d has %0d receive samples in the steady part", what, line, steady_beats[line]));
        continue;
      end
      rate = real'(steady_last[line] - steady_first[line]) / real'(steady_beats[line] - 1);
      if (rate > rate_max) rate_max = rate;
    end
    $display("%s: lead %0d from block %0d, %s, settings %h %h %h %h: %.3f cycles per sample period from block %0d, held off up to tx %0d rx %0d cycles, receive up to %0d cycles late, latency up to %0d cycles",
             what, lead_option, lead_block, (lag_line < 0) ? "no lag" : $sformatf("lag %0d on line %0d", LAG_LIMIT, lag_line),
             setting[0], setting[1], setting[2], setting[3], rate_max, lead_block + SETTLE_BLOCKS,
             tx_wait_max, rx_wait_max, late_max, latency_max);
    if (rate_max > real'(SAMPLE_CYCLES) + 1.0e-9)
      fail($sformatf("%s: %.3f cycles per sample period, limit %0d", what, rate_max, SAMPLE_CYCLES));
  endtask

  // enable and adapt masks by line, lead from the clear or from a later block
  task automatic pairing_run();
    pairing_part(0, 4'b1111, 4'b1111, 0,            -1);
    pairing_part(1, 4'b1111, 4'b1111, BUILD_BLOCKS, 3);
    pairing_part(2, 4'b0000, 4'b0101, 0,            2);
    pairing_part(3, 4'b0000, 4'b1010, BUILD_BLOCKS, 1);
    pairing_part(4, 4'b1010, 4'b1100, 0,            3);
    pairing_part(5, 4'b0101, 4'b0011, BUILD_BLOCKS, 2);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("vec_dir=%s", vec_dir));
    void'($value$plusargs("lead=%d", lead_option));
    run_name = $test$plusargs("seed=") ? $sformatf("%s seed %0d", test_name, seed) : test_name;
    if ($test$plusargs("lead=")) run_name = $sformatf("%s lead %0d", run_name, lead_option);
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;

    case (test_name)
      "workload":                case_name = "workload";
      "latency", "latency_lead": case_name = "latency";
      "backpressure":            case_name = "backpressure";
      "ring", "reset_ring":      case_name = "ring";
      "reset_core":              case_name = "reset";
      "reset_both":              case_name = "latency";
      "commands":                case_name = "backpressure";
      "pairing":                 case_name = "latency";
      default: begin
        fail($sformatf("unknown run '+test=%s'", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(real'(WATCHDOG_NS));
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    load_case(case_name);
    ring_flush();
    power_on();

    // run settings
    case (test_name)
      "workload": begin
        schedule        = SCHED_STAGGERED;
        latency_checked = 1'b1;
      end
      "latency": begin
        schedule        = SCHED_ALIGNED;
        latency_checked = 1'b1;
      end
      "latency_lead": begin
        schedule        = SCHED_LEAD;
        latency_checked = 1'b1;
      end
      "backpressure": begin
        schedule         = SCHED_RANDOM;
        random_gaps      = 1'b1;
        res_ready_random = 1'b1;
        extra_blocks     = 24;
        chatter          = 1'b1;
        live_reads       = 1'b1;
      end
      "reset_ring": begin
        schedule    = SCHED_STAGGERED;
        sweep_block = (segment_blocks[0] > 2) ? segment_blocks[0] / 2 : 1;
        chatter     = 1'b1;
      end
      "reset_both": begin
        schedule         = SCHED_RANDOM;
        random_gaps      = 1'b1;
        res_ready_random = 1'b1;
      end
      "pairing": begin
        schedule        = SCHED_PAIRING;
        latency_checked = 1'b1;
      end
      default: begin
        schedule = SCHED_STAGGERED;
        chatter  = 1'b1;
      end
    endcase

    // before the case
    if (test_name == "ring") begin
      ring_forwarding();
      ring_registers();
    end
    if (test_name == "reset_both") begin
      random_start();
      schedule         = SCHED_ALIGNED;
      random_gaps      = 1'b0;
      res_ready_random = 1'b0;
      res_stall        = 0;
      chatter          = 1'b1;
    end
    if (test_name == "backpressure")
      fork
        begin
          // the last line-blocks leave with res_ready held high
          while (seg != segment_count - 1 || res_seen_n[0] < lanes * (segment_blocks[seg] + extra_blocks) / 2) @(posedge clk);
          res_ready_random = 1'b0;
          res_stall        = 0;
        end
      join_none

    if (test_name == "pairing") pairing_run();
    else run_case();

    // after the case
    if (test_name == "reset_ring") begin
      // the reset configuration disables every line from its next block
      ring_reset_pulse(RESET_MIN_NS);
      ring_idle(RING_IGNORED + 1);
      ring_registers_check("ring registers after a ring reset");
      ring_idle(60);
      tail_traffic(32, 48, -1);
      wait_tail("lines after a ring reset");
      repeat (RETIRE_WAIT) @(posedge clk);
    end
    if (test_name == "commands") begin
      command_race_sweep();
      wait_segment_done("command sweep");
    end
    if (test_name == "workload") begin
      $display("FIGURE sample_cycles %0d", sample_cycles_max);
      if (sample_cycles_max > SAMPLE_CYCLES)
        fail($sformatf("%0d cycles per sample period, limit %0d", sample_cycles_max, SAMPLE_CYCLES));
    end
    if (test_name == "latency" || test_name == "latency_lead")
      $display("FIGURE residual_latency_cycles %0d", latency_max);

    finish_run();
  end

endmodule
