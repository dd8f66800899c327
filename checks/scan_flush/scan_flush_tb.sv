// ===========================================================================
// scan_flush_tb.sv : shift test through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // Chains and clock
  localparam int CHAINS      = 8;
  localparam int MAX_LENGTH  = 4096;
  localparam real PERIOD_NS  = 20.0;

  // Ports
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic [29:0] pix_in_data  = 30'd0;
  logic        pix_in_sol   = 1'b0;
  logic        pix_in_pkt   = 1'b0;
  logic        scan_en      = 1'b1;
  logic        test_mode    = 1'b1;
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

  // Chain ends
  // The driver writes one assign per chain from the layout's chain report,
  // naming the Q pins of its first and last flop.
  wire [CHAINS-1:0] first_q;
  wire [CHAINS-1:0] last_q;
  `include "chain_ends.svh"

  // Pattern
  // Each chain gets its own 32-bit LFSR sequence, so that a chain of
  // another length, or with its bits in another order, shows misses.
  int unsigned seed;
  int          length   [CHAINS];
  logic        sent     [CHAINS][];
  logic [31:0] lfsr     [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return value[0] ? ((value >> 1) ^ 32'hA3000000) : (value >> 1);
  endfunction

  // Results
  int misses     [CHAINS];
  int checked    [CHAINS];
  int unknown    [CHAINS];
  int first_miss [CHAINS];
  int failed_chains;

  initial begin
    int longest;
    int cycles;

    // Settings
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("scan flush: no valid +chain%0d_length=N", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain]       = 32'h1 + seed * 32'h9E3779B9 + chain * 32'h7F4A7C15;
      if (lfsr[chain] == 32'd0)
        lfsr[chain] = 32'd1;
      misses[chain]     = 0;
      checked[chain]    = 0;
      unknown[chain]    = 0;
      first_miss[chain] = -1;
    end

    // Fill every chain once, then flush it once more, so that every flop
    // passes a full chain of known bits to scan_out.
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++)
      sent[chain] = new[cycles];

    // Shift
    // The loop drives the clock, so that no edge comes before the first bit.
    // scan_out is read while the clock is low, before the next bit is driven.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            misses[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = lfsr_step(lfsr[chain]);
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    // Chain ends
    // After the last edge the first flop holds the last bit sent and the
    // last flop the bit sent one chain length earlier.
    #(PERIOD_NS / 2.0);
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic ends_ok;
      ends_ok = (first_q[chain] === sent[chain][cycles - 1])
             && (last_q[chain] === sent[chain][cycles - length[chain]]);
      $display("chain %0d: length %0d, %0d bits checked, %0d misses%s, %0d unknown bits before the first, ends %s",
               chain, length[chain], checked[chain], misses[chain],
               misses[chain] ? $sformatf(" (first at clock %0d)", first_miss[chain]) : "",
               unknown[chain], ends_ok ? "match" : "differ");
      if (misses[chain] != 0 || !ends_ok || checked[chain] < length[chain]) begin
        failed_chains++;
        $error("scan flush: chain %0d fails", chain);
      end
    end

    $display("scan flush: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
