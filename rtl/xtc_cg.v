// ===========================================================================
// xtc_cg.v : integrated clock gate wrapper
// ===========================================================================

module xtc_cg (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    // The cell latches en or test_en while clk is low, so every gate is open
    // in scan shift.
    sg13g2_slgcp_1 u_icg (
        .GCLK (gclk),
        .GATE (en),
        .CLK  (clk),
        .SCE  (test_en)
    );

endmodule
