// ===========================================================================
// xtc_sram_256x48.v : 256 x 48 single-port SRAM macro wrapper
// ===========================================================================

module xtc_sram_256x48 (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [7:0]  addr,
    input  [47:0] din,
    output [47:0] dout
);

    // The macro writes only the bits whose A_BM is 1, so the mask is held at
    // all ones. The BIST port is tied off.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({48{1'b0}}),
        .A_BIST_BM   ({48{1'b0}})
    );

endmodule
