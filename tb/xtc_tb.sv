// ===========================================================================
// xtc_tb.sv : self-checking top-level testbench of xtc
// ===========================================================================

`timescale 1ns/1ps

module xtc_tb;

  // Stream and pipeline figures
  localparam int LINE_WORDS         = 976;
  localparam int LINE_PIXELS        = 960;
  localparam int LINE_CLOCKS        = 1200;
  localparam int APRON              = 8;
  localparam int LOOKAHEAD          = 13;
  localparam int PIPE_CLOCKS        = 6;
  localparam int STREAM_LATENCY     = 1211;
  localparam int LATENCY_LIMIT      = 1216;
  localparam int MAX_HEIGHT         = 2160;
  localparam int FRAME_TYPE         = 1;

  // Reset and ready figures. In capture mode rst_n bypasses the
  // synchronizer, so ready rises at the first edge.
  localparam int MIN_RESET          = 4;
  localparam int READY_RISE_FUNC    = 3;
  localparam int READY_RISE_CAPTURE = 1;
  localparam int FLUSH_READY_LOW    = 980;
  localparam int FLUSH_MARGIN       = 4;

  // A cut last line gives 975 pad columns and 976 flush columns in a row,
  // with up to 3 clocks around each group, so no correct stretch is longer.
  localparam int READY_LOW_LIMIT    = 975 + 976 + 4 * 3;

  // Case files
  localparam int STIM_DEPTH         = 1 << 19;
  localparam int EXPECT_DEPTH       = 1 << 19;
  localparam logic [51:0] STIM_FILL   = 52'hE_0000_0000_0000;
  localparam logic [33:0] EXPECT_FILL = 34'h2_0000_0000;
  localparam int OP_WORD            = 0;
  localparam int OP_RESET           = 1;
  localparam int OP_END             = 15;
  localparam int KIND_PIXEL         = 0;
  localparam int KIND_MARK          = 1;
  localparam int KIND_END           = 3;

  // Test clock of the capture mode
  localparam real CAPTURE_PERIOD_NS = 20.0;

  // Bench limits
  localparam int RING_LINES         = 8;
  localparam int POWER_UP_RELEASE   = 4;
  localparam int POWER_UP_CLOCKS    = 2 * MIN_RESET + POWER_UP_RELEASE - 1;
  localparam int MAX_MESSAGES       = 30;
  localparam int MAX_ERRORS         = 5000;

  // Driver states
  localparam int DRIVE_INIT         = 0;
  localparam int DRIVE_NEXT         = 1;
  localparam int DRIVE_GAP          = 2;
  localparam int DRIVE_OFFER        = 3;
  localparam int DRIVE_RESET_GAP    = 4;
  localparam int DRIVE_RESET_LOW    = 5;
  localparam int DRIVE_DRAIN        = 6;
  localparam int DRIVE_DONE         = 7;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic [29:0] pix_in_data  = '0;
  logic        pix_in_sol   = 1'b0;
  logic        pix_in_pkt   = 1'b0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;
  wire         pix_in_ready;
  wire         pix_out_valid;
  wire  [29:0] pix_out_data;
  wire         pix_out_sol;
  wire         pix_out_sof;
  wire  [7:0]  scan_out;

  xtc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_sol    (pix_in_sol),
    .pix_in_pkt    (pix_in_pkt),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  // Settings
  string       case_name;
  string       then_name;
  string       mode_name;
  bit          capture_mode;
  int          ready_rise_edges;
  real         period_ns;
  int          jitter_seed;
  bit          jitter_on;
  logic [31:0] jitter_state;
  logic [31:0] idle_state;

  // Case files
  logic [51:0] stim          [0:STIM_DEPTH-1];
  logic [33:0] expect_word   [0:EXPECT_DEPTH-1];
  int          stim_ops;
  int          stim_resets;
  int          expect_marks;
  int          expect_pixels;
  int          expect_end;
  int          junction_op;
  int          max_cycles;

  // Failures
  int          errors;
  int          message_limit;
  int          first_error_cycle;
  int          failures      [string];
  bit          finished;

  // Clock count: the edge numbered k opens interval k
  int          cycle;

  // Driver
  int          drive_state;
  int          op_index;
  int          wait_count;
  bit          preoffer;
  bit          take;
  logic [51:0] op;
  int          rise_cycle;
  int          resets_done;
  int          pixels_lost;
  int          release_offers;
  int          words_accepted;

  // Expected stream
  int          expect_index;
  int          marks_used;
  int          pixels_out;

  // Line tracker
  bit          track_keep;
  bit          track_active;
  int          track_height;
  int          track_lines;
  bit          track_in_line;
  int          track_column;
  int          track_frame;
  int          track_last_sol;
  bit          track_wait_flush;
  int          track_end_sol;
  bit          unbroken;
  string       broken_reason;

  // Lines waiting for their output
  int          ring_time     [RING_LINES][LINE_WORDS];
  int          ring_frame    [RING_LINES];
  int          ring_line     [RING_LINES];
  int          ring_write;
  int          ring_read;
  int          output_x;
  int          output_line_first;

  // Measured figures
  real         min_rate_in;
  real         min_rate_out;
  int          lines_in_measured;
  int          lines_out_measured;
  int          max_latency;
  int          latencies_measured;
  int          pipeline_checked;
  int          ready_low_run;
  int          ready_low_longest;
  bit          ready_low_reported;
  int          idle_checked;

  // ===========================================================================
  // Failure reports
  // ===========================================================================

  function automatic void fail(string check, string text);
    errors++;
    if (errors == 1)
      first_error_cycle = cycle;
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    if (errors <= message_limit)
      $display("FAIL cycle %0d [%s] %s", cycle, check, text);
  endfunction

  function automatic void note_broken(string reason);
    // Only the pass over the stimulus classifies the run, so a stall
    // of the design can never turn the stream checks off.
    if (!track_keep && unbroken) begin
      unbroken      = 1'b0;
      broken_reason = reason;
    end
  endfunction

  // ===========================================================================
  // Line tracker
  // ===========================================================================

  // Follows frames and lines of the accepted words as the specification's
  // sections 3.2 to 3.5 define them, to find the input columns of every
  // output pixel.

  function automatic void track_reset();
    track_active     = 1'b0;
    track_height     = 0;
    track_lines      = 0;
    track_in_line    = 1'b0;
    track_column     = 0;
    track_wait_flush = 1'b0;
    ring_read        = ring_write;
    output_x         = 0;
  endfunction

  function automatic void start_line(int edge_time);
    int slot;

    track_lines    = track_lines + 1;
    track_in_line  = 1'b1;
    track_column   = 0;
    track_last_sol = edge_time;
    if (!track_keep)
      return;

    if (ring_write - ring_read == RING_LINES) begin
      fail("lines", $sformatf("more than %0d input lines wait for their output", RING_LINES));
      ring_read++;
    end
    slot = ring_write % RING_LINES;
    for (int column = 0; column < LINE_WORDS; column++)
      ring_time[slot][column] = -1;
    ring_time[slot][0] = edge_time;
    ring_frame[slot]   = track_frame;
    ring_line[slot]    = track_lines - 1;
    ring_write++;
  endfunction

  function automatic void end_line(int edge_time);
    int  slot;
    real rate;

    if (track_lines == track_height) begin
      track_wait_flush = 1'b1;
      track_end_sol    = track_last_sol;
    end
    if (!track_keep)
      return;

    slot = (ring_write - 1) % RING_LINES;
    rate = real'(LINE_WORDS) / real'(edge_time - ring_time[slot][0] + 1);
    if (lines_in_measured == 0 || rate < min_rate_in)
      min_rate_in = rate;
    lines_in_measured++;
  endfunction

  function automatic void track_word(bit pkt, bit sol, logic [29:0] data, int edge_time);
    bit line_full;
    int height;

    line_full = track_in_line && track_column == LINE_WORDS - 1;
    height    = int'(data[11:0]);

    // First word after the last line of a frame
    if (track_wait_flush) begin
      track_wait_flush = 1'b0;
      if (edge_time < track_end_sol + LINE_CLOCKS)
        note_broken("a word comes before the last line's flush starts");
    end

    if (pkt && sol) begin
      if (int'(data[29:26]) == FRAME_TYPE && height >= 1 && height <= MAX_HEIGHT) begin
        if (track_active && track_in_line && !line_full)
          note_broken("a FRAME header cuts a line");
        if (track_active && track_lines > 0 && track_lines < track_height)
          note_broken("a FRAME header ends a frame before its last line");
        track_active  = 1'b1;
        track_height  = height;
        track_lines   = 0;
        track_in_line = 1'b0;
        track_column  = 0;
        track_frame++;
      end
    end else if (sol && !pkt) begin
      if (track_active && track_lines < track_height) begin
        if (track_in_line && !line_full)
          note_broken("a line start cuts a line");
        if (track_lines > 0 && edge_time != track_last_sol + LINE_CLOCKS)
          note_broken("a line start is off the 1,200-clock cadence");
        start_line(edge_time);
      end else begin
        if (track_in_line && !line_full)
          note_broken("a line start cuts the last line");
        note_broken("a line start is dropped");
        track_in_line = 1'b0;
      end
    end else if (!pkt) begin
      if (track_in_line && track_column < LINE_WORDS - 1) begin
        track_column++;
        if (track_keep)
          ring_time[(ring_write - 1) % RING_LINES][track_column] = edge_time;
        if (track_column == LINE_WORDS - 1)
          end_line(edge_time);
      end else begin
        note_broken("a pixel word is dropped");
      end
    end
  endfunction

  // ===========================================================================
  // Output pixel timing and flags
  // ===========================================================================

  function automatic void map_output(bit sol, bit sof, int edge_time);
    int  slot;
    int  next_slot;
    int  accepted;
    int  latency;
    bit  want_sol;
    bit  want_sof;
    real rate;

    if (ring_write == ring_read) begin
      fail("lines", "an output pixel comes out with no input line for it");
      return;
    end
    slot     = ring_read % RING_LINES;
    want_sol = output_x == 0;
    want_sof = output_x == 0 && ring_line[slot] == 0;

    // Flags from the line count
    if (sol != want_sol || sof != want_sof)
      fail("flags", $sformatf("pixel x=%0d of line %0d has sol=%0d sof=%0d, the line count gives sol=%0d sof=%0d",
                              output_x, ring_line[slot], sol, sof, want_sol, want_sof));

    // Latency from column x+8 of line y
    accepted = ring_time[slot][output_x + APRON];
    if (accepted >= 0) begin
      latency = edge_time - accepted;
      if (latencies_measured == 0 || latency > max_latency)
        max_latency = latency;
      latencies_measured++;
      if (unbroken && latency != STREAM_LATENCY)
        fail("latency", $sformatf("pixel x=%0d of line %0d leaves %0d clocks after its input pixel, not %0d",
                                  output_x, ring_line[slot], latency, STREAM_LATENCY));
      if (unbroken && latency > LATENCY_LIMIT)
        fail("latency_limit", $sformatf("pixel x=%0d of line %0d: latency %0d clocks is over the limit of %0d",
                                        output_x, ring_line[slot], latency, LATENCY_LIMIT));
    end

    // Six edges after column x+13 of line y+1 was accepted
    next_slot = (ring_read + 1) % RING_LINES;
    if (ring_write - ring_read >= 2 && ring_frame[next_slot] == ring_frame[slot]) begin
      accepted = ring_time[next_slot][output_x + LOOKAHEAD];
      if (accepted >= 0) begin
        pipeline_checked++;
        if (edge_time != accepted + PIPE_CLOCKS)
          fail("pipeline", $sformatf("pixel x=%0d of line %0d leaves %0d clocks after column %0d of the next line, not %0d",
                                     output_x, ring_line[slot], edge_time - accepted, output_x + LOOKAHEAD, PIPE_CLOCKS));
      end
    end else if (track_active && track_frame == ring_frame[slot] && track_lines < track_height) begin
      fail("pipeline", $sformatf("pixel x=%0d of line %0d comes out before the next line starts",
                                 output_x, ring_line[slot]));
    end

    // Output rate over the line
    if (output_x == 0)
      output_line_first = edge_time;
    if (output_x == LINE_PIXELS - 1) begin
      rate = real'(LINE_PIXELS) / real'(edge_time - output_line_first + 1);
      if (lines_out_measured == 0 || rate < min_rate_out)
        min_rate_out = rate;
      lines_out_measured++;
    end

    output_x++;
    if (output_x == LINE_PIXELS) begin
      output_x = 0;
      ring_read++;
    end
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  // Reads one case into the arrays from the given positions on. Its END op
  // and END entry are left at stim_ops and expect_end.
  function automatic void read_case(string name, int stim_start, int expect_start);
    string stim_file;
    string expect_file;
    int    kind;
    int    code;

    stim_file   = {"tests/cases/", name, ".stim"};
    expect_file = {"tests/cases/", name, ".exp"};
    $readmemh(stim_file, stim, stim_start);
    $readmemh(expect_file, expect_word, expect_start);

    // Stimulus ops up to END
    stim_ops = stim_start;
    while (stim_ops < STIM_DEPTH) begin
      code = int'(stim[stim_ops][51:48]);
      if (stim[stim_ops] === STIM_FILL) begin
        fail("format", $sformatf("%s is missing or ends after %0d ops without an END op", stim_file, stim_ops - stim_start));
        break;
      end
      if (code == OP_END) begin
        max_cycles = max_cycles + int'(stim[stim_ops][47:32]);
        break;
      end
      if (code == OP_RESET) begin
        stim_resets++;
        if (stim[stim_ops][15:0] < MIN_RESET)
          fail("format", $sformatf("op %0d of %s holds reset for %0d clocks, under the minimum of %0d",
                                   stim_ops - stim_start, stim_file, stim[stim_ops][15:0], MIN_RESET));
        max_cycles = max_cycles + int'(stim[stim_ops][47:32]) + int'(stim[stim_ops][15:0]) + ready_rise_edges;
      end else if (code == OP_WORD) begin
        max_cycles = max_cycles + int'(stim[stim_ops][47:32]) + 1;
        if (stim[stim_ops][30])
          max_cycles = max_cycles + READY_LOW_LIMIT;
      end else begin
        fail("format", $sformatf("op %0d of %s has the unknown code %0d", stim_ops - stim_start, stim_file, code));
      end
      stim_ops++;
    end

    // Expected entries up to END
    expect_end = expect_start;
    while (expect_end < EXPECT_DEPTH) begin
      kind = int'(expect_word[expect_end][33:32]);
      if (expect_word[expect_end] === EXPECT_FILL) begin
        fail("format", $sformatf("%s is missing or ends after %0d entries without an END entry", expect_file, expect_end - expect_start));
        break;
      end
      if (kind == KIND_END)
        break;
      if (kind == KIND_MARK)
        expect_marks++;
      else if (kind == KIND_PIXEL)
        expect_pixels++;
      else
        fail("format", $sformatf("entry %0d of %s has the unknown kind %0d", expect_end - expect_start, expect_file, kind));
      expect_end++;
    end
  endfunction

  function automatic void load_case();
    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = STIM_FILL;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_word[index] = EXPECT_FILL;
    stim_ops      = 0;
    stim_resets   = 0;
    expect_pixels = 0;
    expect_marks  = 0;
    max_cycles    = 0;
    junction_op   = -1;
    read_case(case_name, 0, 0);

    // A second case (+then=NAME) follows the first one's drain wait and a
    // reset of the minimum length, in place of the first one's END, so it
    // starts from reset as after power-up.
    if (then_name != "" && errors == 0) begin
      junction_op = stim_ops;
      stim[junction_op]      = {OP_RESET[3:0], stim[junction_op][47:32], 16'd0, MIN_RESET[15:0]};
      expect_word[expect_end] = {KIND_MARK[1:0], 32'd0};
      stim_resets++;
      expect_marks++;
      max_cycles = max_cycles + MIN_RESET + ready_rise_edges;
      read_case(then_name, junction_op + 1, expect_end + 1);
    end

    if (expect_marks != stim_resets)
      fail("format", $sformatf("the expected files have %0d reset marks for %0d RESET ops", expect_marks, stim_resets));

    // A correct design stalls at most READY_LOW_LIMIT clocks for each line
    // start or header, so twice the sum bounds the run with room to spare.
    if (jitter_on)
      max_cycles = max_cycles + 4 * stim_ops;
    max_cycles = 2 * max_cycles + 20000;
  endfunction

  // ===========================================================================
  // Stream classification
  // ===========================================================================

  // A run is unbroken when its stimulus, offered to a design that never
  // stalls, gives whole lines without gaps on the 1,200-clock cadence and
  // no word between a frame's last line and its flush. Only such runs are
  // held to the exact latency, to the flush-only ready rule and print the
  // rate and latency figures.

  function automatic void classify();
    int  edge_time;
    int  code;
    int  gap;

    unbroken      = 1'b1;
    broken_reason = "";
    track_keep    = 1'b0;
    track_frame   = 0;
    track_reset();
    if (jitter_on)
      note_broken("the bench adds gaps");

    edge_time = POWER_UP_CLOCKS;
    for (int index = 0; index < stim_ops; index++) begin
      code = int'(stim[index][51:48]);
      gap  = int'(stim[index][47:32]);
      if (code == OP_RESET) begin
        note_broken("the stimulus resets the block");
        edge_time = edge_time + gap + int'(stim[index][15:0]);
        track_reset();
      end else begin
        edge_time = edge_time + gap + 1;
        if (!stim[index][31] && !stim[index][30] && gap != 0)
          note_broken("a pixel word has a gap");
        track_word(stim[index][31], stim[index][30], stim[index][29:0], edge_time);
      end
    end

    track_keep  = 1'b1;
    track_frame = 0;
    ring_write  = 0;
    track_reset();
  endfunction

  // ===========================================================================
  // Upstream driver
  // ===========================================================================

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;

    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void drive_idle();
    pix_in_valid = 1'b0;
    if (unbroken) begin
      pix_in_data = '0;
      pix_in_sol  = 1'b0;
      pix_in_pkt  = 1'b0;
    end else begin
      // Noise on data and flags, which the design must ignore while
      // valid is 0
      idle_state  = next_random(idle_state);
      pix_in_data = idle_state[29:0];
      pix_in_sol  = idle_state[30];
      pix_in_pkt  = idle_state[31];
    end
  endfunction

  function automatic void drive_word(logic [51:0] word);
    pix_in_valid = 1'b1;
    pix_in_pkt   = word[31];
    pix_in_sol   = word[30];
    pix_in_data  = word[29:0];
  endfunction

  // Returns the number of expected pixels that the reset drops
  function automatic int skip_to_mark();
    int skipped;

    skipped = 0;
    while (expect_index < EXPECT_DEPTH && int'(expect_word[expect_index][33:32]) == KIND_PIXEL) begin
      expect_index++;
      skipped++;
    end
    // load_case has matched the marks with the RESET ops
    if (expect_index < EXPECT_DEPTH && int'(expect_word[expect_index][33:32]) == KIND_MARK) begin
      expect_index++;
      marks_used++;
    end
    return skipped;
  endfunction

  function automatic int extra_gap();
    if (!jitter_on)
      return 0;
    jitter_state = next_random(jitter_state);
    if (jitter_state[1:0] != 2'd0)
      return 0;
    return int'(jitter_state[9:8]) + 1;
  endfunction

  // Runs once in each interval, a quarter period after the edge.
  function automatic void drive_step();
    bit settled;
    int lost;

    // Word taken at the edge that opened this interval
    if (drive_state == DRIVE_OFFER && take) begin
      words_accepted++;
      track_word(pix_in_pkt, pix_in_sol, pix_in_data, cycle);
      op_index++;
      drive_state = DRIVE_NEXT;
    end

    settled = 1'b0;
    while (!settled) begin
      case (drive_state)
        DRIVE_INIT: begin
          // Power-up: two resets of the minimum length with a release of
          // four clocks between them. The first starts before the first
          // edge, so no edge meets the start state out of reset. A flop
          // with an asynchronous reset on a gated clock is reset in
          // simulation only on a falling edge of the synchronized reset,
          // which the first reset gives only from some start states and
          // the second gives always.
          if (cycle < MIN_RESET - 1) begin
            rst_n = 1'b0;
          end else if (cycle < MIN_RESET - 1 + POWER_UP_RELEASE) begin
            if (rst_n == 1'b0)
              rise_cycle = cycle;
            rst_n = 1'b1;
          end else if (cycle < POWER_UP_CLOCKS) begin
            rst_n = 1'b0;
          end
          if (cycle < POWER_UP_CLOCKS) begin
            drive_idle();
            settled = 1'b1;
          end else begin
            rst_n       = 1'b1;
            rise_cycle  = cycle;
            drive_state = DRIVE_NEXT;
          end
        end

        DRIVE_NEXT: begin
          op = stim[op_index];
          if (op_index >= stim_ops) begin
            wait_count  = int'(op[47:32]);
            drive_state = DRIVE_DRAIN;
          end else if (int'(op[51:48]) == OP_RESET) begin
            wait_count  = int'(op[47:32]);
            preoffer    = op[31];
            drive_state = DRIVE_RESET_GAP;
          end else begin
            wait_count  = int'(op[47:32]) + extra_gap();
            drive_state = DRIVE_GAP;
          end
        end

        DRIVE_GAP: begin
          if (wait_count > 0) begin
            wait_count--;
            drive_idle();
            settled = 1'b1;
          end else begin
            drive_state = DRIVE_OFFER;
          end
        end

        DRIVE_OFFER: begin
          drive_word(stim[op_index]);
          settled = 1'b1;
        end

        DRIVE_RESET_GAP: begin
          if (wait_count > 0) begin
            wait_count--;
            drive_idle();
            settled = 1'b1;
          end else begin
            wait_count = int'(op[15:0]);
            lost       = skip_to_mark();
            pixels_lost += lost;
            if (op_index == junction_op && lost > 0)
              fail("count", $sformatf("%0d expected pixels of case %s have not come out at its end", lost, case_name));
            track_reset();
            resets_done++;
            drive_state = DRIVE_RESET_LOW;
          end
        end

        DRIVE_RESET_LOW: begin
          if (wait_count > 0) begin
            wait_count--;
            rst_n = 1'b0;
            if (preoffer && op_index + 1 < stim_ops && int'(stim[op_index + 1][51:48]) == OP_WORD)
              drive_word(stim[op_index + 1]);
            else
              drive_idle();
            settled = 1'b1;
          end else begin
            rst_n      = 1'b1;
            rise_cycle = cycle;
            op_index++;
            if (preoffer && op_index < stim_ops && int'(stim[op_index][51:48]) == OP_WORD)
              drive_state = DRIVE_OFFER;
            else
              drive_state = DRIVE_NEXT;
          end
        end

        DRIVE_DRAIN: begin
          if (wait_count > 0) begin
            wait_count--;
            drive_idle();
            settled = 1'b1;
          end else begin
            drive_state = DRIVE_DONE;
            settled     = 1'b1;
          end
        end

        default: begin
          settled = 1'b1;
        end
      endcase
    end
  endfunction

  // ===========================================================================
  // Checks at the sampling point
  // ===========================================================================

  function automatic void check_pixel();
    logic [33:0] entry;
    logic [31:0] seen;

    seen  = {pix_out_sof, pix_out_sol, pix_out_data};
    entry = expect_word[expect_index];
    case (int'(entry[33:32]))
      KIND_PIXEL: begin
        if (seen !== entry[31:0])
          fail("pixel", $sformatf("expected entry %0d: want sof=%0d sol=%0d data=%08h, got sof=%0d sol=%0d data=%08h",
                                  expect_index, entry[31], entry[30], entry[29:0],
                                  pix_out_sof, pix_out_sol, pix_out_data));
        expect_index++;
      end
      KIND_MARK: begin
        fail("count", $sformatf("an output pixel comes out where the expected file waits for reset %0d", marks_used));
      end
      default: begin
        fail("count", "an output pixel comes out after the last expected pixel");
      end
    endcase
    pixels_out++;
    map_output(pix_out_sol, pix_out_sof, cycle);
  endfunction

  // Runs once in each interval, three quarters of a period after the edge.
  function automatic void sample_step();
    bit ready_high;

    ready_high = pix_in_ready === 1'b1;
    take       = rst_n == 1'b1 && pix_in_valid == 1'b1 && ready_high;

    // Reset
    if (rst_n == 1'b0) begin
      if (pix_in_ready !== 1'b0)
        fail("reset", "pix_in_ready is not 0 while rst_n is 0");
      if (pix_out_valid !== 1'b0)
        fail("reset", "pix_out_valid is not 0 while rst_n is 0");
      ready_low_run = 0;
    end else begin
      if (pix_in_ready !== 1'b0 && pix_in_ready !== 1'b1)
        fail("ready", "pix_in_ready is unknown");

      // Ready after reset: 0 until the third edge after rst_n rises (the
      // first in capture mode) and 1 from that edge, whatever the block was
      // doing when reset came
      if (cycle < rise_cycle + ready_rise_edges && pix_in_ready !== 1'b0)
        fail("reset", $sformatf("pix_in_ready is 1 %0d edges after rst_n rose, before edge %0d",
                                cycle - rise_cycle, ready_rise_edges));
      if (cycle == rise_cycle + ready_rise_edges && !ready_high)
        fail("reset", $sformatf("pix_in_ready is not 1 at edge %0d after rst_n rose", ready_rise_edges));

      // A word offered in the first clock after reset is held until that
      // edge and taken at the next one; the ready checks above cover its
      // timing, and the expected file what it does.
      if (cycle == rise_cycle && pix_in_valid === 1'b1)
        release_offers++;

      // Ready-low stretches after the reset window
      if (ready_high || cycle < rise_cycle + ready_rise_edges) begin
        ready_low_run      = 0;
        ready_low_reported = 1'b0;
      end else begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (ready_low_run == READY_LOW_LIMIT + 1) begin
          fail("ready", $sformatf("pix_in_ready is 0 for over %0d clocks", READY_LOW_LIMIT));
          finished = 1'b1;
        end
        if (unbroken && ready_low_run == FLUSH_READY_LOW + 1)
          fail("ready", $sformatf("pix_in_ready is 0 for over %0d clocks in an unbroken stream", FLUSH_READY_LOW));
        if (unbroken && !ready_low_reported &&
            (cycle < track_last_sol + LINE_CLOCKS - FLUSH_MARGIN ||
             cycle > track_last_sol + LINE_CLOCKS + LINE_WORDS + FLUSH_MARGIN)) begin
          fail("ready", "pix_in_ready is 0 outside a flush in an unbroken stream");
          ready_low_reported = 1'b1;
        end
      end
    end

    // Output port
    if (pix_out_valid === 1'b1) begin
      if (rst_n == 1'b1)
        check_pixel();
    end else if (pix_out_valid === 1'b0) begin
      idle_checked++;
      if ({pix_out_sof, pix_out_sol, pix_out_data} !== 32'd0)
        fail("idle", $sformatf("pix_out_valid is 0 but sof=%0d sol=%0d data=%08h",
                               pix_out_sof, pix_out_sol, pix_out_data));
    end else begin
      fail("idle", "pix_out_valid is unknown");
    end

    // Watchdog
    if (cycle >= max_cycles) begin
      fail("watchdog", $sformatf("the run has not ended after %0d clocks", max_cycles));
      finished = 1'b1;
    end
    if (errors >= MAX_ERRORS) begin
      $display("NOTE the run stops after %0d failures", errors);
      finished = 1'b1;
    end
  endfunction

  // ===========================================================================
  // End of run
  // ===========================================================================

  function automatic void finish_run();
    int    missing;
    string stream;

    missing = 0;
    for (int index = expect_index; index < EXPECT_DEPTH; index++) begin
      if (int'(expect_word[index][33:32]) != KIND_PIXEL)
        break;
      missing++;
    end
    if (drive_state == DRIVE_DONE && missing > 0)
      fail("count", $sformatf("%0d expected pixels have not come out at the end", missing));
    if (drive_state != DRIVE_DONE)
      $display("NOTE the run stopped at stimulus op %0d of %0d", op_index, stim_ops);

    // Summary
    if (unbroken)
      stream = "unbroken";
    else
      stream = {"broken: ", broken_reason};
    $display("RUN case=%s then=%s jitter=%0d mode=%s period_ns=%0.3f stream %s",
             case_name, then_name, jitter_seed, mode_name, period_ns, stream);
    $display("RUN ops=%0d words=%0d resets=%0d pixels=%0d/%0d idle_clocks=%0d",
             stim_ops, words_accepted, resets_done, pixels_out, expect_pixels, idle_checked);
    $display("RUN pixels_lost_in_resets=%0d words_offered_at_reset_release=%0d",
             pixels_lost, release_offers);
    $display("RUN latencies=%0d max_latency=%0d pipeline_checks=%0d longest_ready_low=%0d",
             latencies_measured, max_latency, pipeline_checked, ready_low_longest);
    foreach (failures[check])
      $display("RUN check %s failed %0d times", check, failures[check]);

    // Figures of unbroken runs
    if (unbroken && lines_in_measured > 0 && lines_out_measured > 0) begin
      $display("FIGURE pixels_per_clock %0.6f", min_rate_in < min_rate_out ? min_rate_in : min_rate_out);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", cycle);

    // Verdict
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, the first at cycle %0d", errors, first_error_cycle);
      $error("BENCH FAIL");
    end
  endfunction

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    errors             = 0;
    first_error_cycle  = -1;
    finished           = 1'b0;
    cycle              = -1;
    take               = 1'b0;
    words_accepted     = 0;
    resets_done        = 0;
    pixels_lost        = 0;
    release_offers     = 0;
    expect_index       = 0;
    marks_used         = 0;
    pixels_out         = 0;
    track_last_sol     = -(1 << 30);
    min_rate_in        = 0.0;
    min_rate_out       = 0.0;
    lines_in_measured  = 0;
    lines_out_measured = 0;
    max_latency        = 0;
    latencies_measured = 0;
    pipeline_checked   = 0;
    ready_low_run      = 0;
    ready_low_longest  = 0;
    idle_checked       = 0;
    rise_cycle         = 1 << 30;
    idle_state         = 32'h1234_5678;

    // Settings
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = MAX_MESSAGES;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      fail("format", "no +case=NAME is given");
    end
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.172;
      fail("format", "no +period_ns=N is given");
    end

    // Mode: func, or capture (test_mode 1, scan_en 0) at the test clock,
    // which takes the place of +period_ns
    if (!$value$plusargs("mode=%s", mode_name))
      mode_name = "func";
    capture_mode     = 1'b0;
    ready_rise_edges = READY_RISE_FUNC;
    if (mode_name == "capture") begin
      capture_mode     = 1'b1;
      ready_rise_edges = READY_RISE_CAPTURE;
      period_ns        = CAPTURE_PERIOD_NS;
    end else if (mode_name != "func") begin
      fail("format", $sformatf("+mode=%s is neither func nor capture", mode_name));
    end

    if ($value$plusargs("jitter=%d", jitter_seed)) begin
      jitter_on    = 1'b1;
      jitter_state = 32'h9E37_79B9 ^ jitter_seed;
    end else begin
      jitter_on    = 1'b0;
      jitter_seed  = 0;
      jitter_state = 32'h1;
    end

    load_case();
    classify();
    op_index    = 0;
    drive_state = DRIVE_INIT;

    // Clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    #(period_ns / 8.0);
    rst_n = 1'b0;

    // test_mode changes only while rst_n is 0 (specification, section 8)
    test_mode = capture_mode;
    scan_en   = 1'b0;

    // One pass per interval: drive, then sample
    if (errors > 0)
      finished = 1'b1;
    while (!finished) begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      drive_step();
      if (drive_state == DRIVE_DONE)
        break;
      #(period_ns / 2.0);
      sample_step();
    end

    finish_run();
    $finish;
  end

endmodule
