// ===========================================================================
// reset_x_tb.sv : four-state check of outputs and registers after reset
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Clock, reset and run lengths
  localparam real PERIOD_NS     = 6.172;
  localparam int  RESET_CLOCKS  = 4;
  localparam int  IDLE_CLOCKS   = 2500;
  localparam int  DRAIN_CLOCKS  = 2500;
  localparam int  ACCEPT_LIMIT  = 2000;

  // Stream
  localparam int  LINE_WORDS    = 976;
  localparam int  LINE_PIXELS   = 960;
  localparam int  LINE_CLOCKS   = 1200;
  localparam int  FRAME_HEIGHT  = 2;
  localparam int  TYPE_FRAME    = 1;
  localparam int  TYPE_COEF     = 4;
  localparam int  CENTRE_TAP    = 5;
  localparam int  UNITY         = 256;

  // Ports
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic [29:0] pix_in_data  = 30'd0;
  logic        pix_in_sol   = 1'b0;
  logic        pix_in_pkt   = 1'b0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = 8'd0;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Results
  int  unknown_outputs   = 0;
  int  unknown_registers = 0;
  int  checked_clocks    = 0;
  int  output_pixels     = 0;
  int  reported          = 0;
  bit  watching          = 1'b0;
  bit  failed_accept     = 1'b0;

  function automatic void report_unknown(string what);
    if (reported < 20)
      $display("reset x: clock %0d: %s is unknown", checked_clocks, what);
    reported++;
  endfunction

  // Reset registers
  // The driver writes one test per register bit that the block's reset
  // sets, named as in the RTL.
  function automatic int unknown_reset_registers();
    int count;
    count = 0;
    `include "reset_registers.svh"
    return count;
  endfunction

  // Watch
  // From the end of each reset on, every output port and every reset
  // register must be 0 or 1 at every clock. Outputs change at rising edges
  // alone, so they are read at the falling edge.
  always @(negedge clk) begin
    if (watching) begin
      int registers;
      checked_clocks++;
      if ($isunknown({pix_in_ready, pix_out_valid, pix_out_data, pix_out_sol, pix_out_sof, scan_out})) begin
        unknown_outputs++;
        report_unknown($sformatf("an output (ready %b, valid %b, sol %b, sof %b, data %h, scan_out %b)",
                                 pix_in_ready, pix_out_valid, pix_out_sol, pix_out_sof,
                                 pix_out_data, scan_out));
      end
      registers = unknown_reset_registers();
      if (registers != 0)
        unknown_registers++;
      if (pix_out_valid === 1'b1)
        output_pixels++;
    end
  end

  // Stream driver
  // Every task starts and ends at a falling edge. A word stays on the port
  // until the rising edge after a falling edge that saw ready at 1, which
  // is the edge that takes it.
  // After one word has timed out the rest are skipped, which keeps a
  // failing run short.
  task automatic send(input logic pkt, input logic sol, input logic [29:0] data);
    bit accepted;
    if (failed_accept)
      return;
    pix_in_valid = 1'b1;
    pix_in_pkt   = pkt;
    pix_in_sol   = sol;
    pix_in_data  = data;
    for (int waited = 0; waited <= ACCEPT_LIMIT; waited++) begin
      accepted = (pix_in_ready === 1'b1);
      @(negedge clk);
      if (accepted)
        return;
    end
    failed_accept = 1'b1;
  endtask

  task automatic idle(input int clocks);
    pix_in_valid = 1'b0;
    pix_in_pkt   = 1'b0;
    pix_in_sol   = 1'b0;
    pix_in_data  = 30'd0;
    repeat (clocks) @(negedge clk);
  endtask

  // Reset of the minimum length, 4 clocks, with every input known.
  task automatic apply_reset();
    idle(1);
    watching = 1'b0;
    rst_n    = 1'b0;
    repeat (RESET_CLOCKS) @(negedge clk);
    rst_n    = 1'b1;
    watching = 1'b1;
  endtask

  // Line of a ramp, so that every subpixel moves.
  task automatic send_line(input int line, input int words);
    for (int column = 0; column < words; column++) begin
      logic [9:0] value;
      value = 10'((column * 3 + line * 7) % 1024);
      send(1'b0, column == 0, {value, ~value, value ^ 10'h155});
    end
  endtask

  initial begin
    int line_start;
    int frame_pixels;

    // Reset from power-up, then idle
    apply_reset();
    idle(IDLE_CLOCKS);

    // Coefficient row of phase 0, the only phase after reset: the centre
    // tap at 1.0 in every lane, the others 0.
    send(1'b1, 1'b1, {4'(TYPE_COEF), 18'd0, 8'd0});
    for (int tap = 0; tap < 11; tap++) begin
      logic [9:0] coefficient;
      coefficient = (tap == CENTRE_TAP) ? 10'(UNITY) : 10'd0;
      send(1'b1, 1'b0, {coefficient, coefficient, coefficient});
    end

    // Frame of two full lines on the line cadence, then its flush
    send(1'b1, 1'b1, {4'(TYPE_FRAME), 14'd0, 12'(FRAME_HEIGHT)});
    for (int line = 0; line < FRAME_HEIGHT; line++) begin
      line_start = checked_clocks;
      send_line(line, LINE_WORDS);
      idle(LINE_CLOCKS - (checked_clocks - line_start));
    end
    idle(DRAIN_CLOCKS);
    frame_pixels = output_pixels;

    // Reset in the middle of a line, then idle
    send(1'b1, 1'b1, {4'(TYPE_FRAME), 14'd0, 12'(FRAME_HEIGHT)});
    send_line(0, LINE_WORDS);
    send_line(1, LINE_WORDS / 2);
    apply_reset();
    idle(IDLE_CLOCKS);

    // Verdict
    // The whole frame must have reached the output, or the run showed
    // nothing of the datapath.
    $display("reset x: %0d clocks checked, %0d with an unknown output, %0d with an unknown reset register, %0d output pixels of the frame",
             checked_clocks, unknown_outputs, unknown_registers, frame_pixels);
    if (failed_accept)
      $error("reset x: a word was not accepted within %0d clocks", ACCEPT_LIMIT);
    if (frame_pixels != FRAME_HEIGHT * LINE_PIXELS)
      $error("reset x: %0d output pixels, expected %0d", frame_pixels, FRAME_HEIGHT * LINE_PIXELS);
    if (unknown_outputs != 0 || unknown_registers != 0)
      $error("reset x: unknown values after reset");
    if (failed_accept || frame_pixels != FRAME_HEIGHT * LINE_PIXELS || unknown_outputs != 0 || unknown_registers != 0)
      $display("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
