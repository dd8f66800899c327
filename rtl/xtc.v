// ===========================================================================
// xtc.v : crosstalk compensator top level
// ===========================================================================

module xtc #(
    parameter TAPS = 11
) (
    input         clk,
    input         rst_n,

    input         pix_in_valid,
    input  [29:0] pix_in_data,
    input         pix_in_sol,
    input         pix_in_pkt,
    output        pix_in_ready,

    output        pix_out_valid,
    output [29:0] pix_out_data,
    output        pix_out_sol,
    output        pix_out_sof,

    input         scan_en,
    input         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]  scan_out
);

    // ======================================================================
    // Interconnect
    // ======================================================================

    // synchronous reset for macro controls, asynchronous for the rest
    /* verilator lint_off SYNCASYNCNET */
    wire                   rst_sync_n;
    /* verilator lint_on SYNCASYNCNET */

    // column interface
    wire                   col_we;
    wire [89:0]            col_data;
    wire                   col_emit;
    wire [2:0]             col_flags;
    wire [7:0]             coef_rd_addr;
    wire [9:0]             col_index;
    wire                   col_slot;
    wire [29:0]            col_row2;
    wire [29:0]            col_row1;
    wire [29:0]            col_row0;

    // next column, for the line buffer row registers
    wire [1:0]             next_index;
    wire                   next_slot;
    wire                   next_mask_row1;
    wire                   next_mask_row0;

    // configuration
    wire [23:0]            lens_pitch;
    wire [23:0]            lens_slant;
    wire [23:0]            lens_offset;
    wire [230:0]           tap_map;
    wire                   coef_wr_en;
    wire [7:0]             coef_wr_addr;
    wire [329:0]           coef_wr_data;

    // datapath stages
    wire                   s2_valid;
    wire [2:0]             s2_flags;
    wire [3*TAPS*10-1:0]   s2_opnd;
    wire                   s4_valid;
    wire [2:0]             s4_flags;
    wire [71:0]            s4_sum;
    wire [71:0]            s4_carry;

    assign col_data = {col_row2, col_row1, col_row0};

    // ======================================================================
    // Reset
    // ======================================================================

    xtc_rst u_rst (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // ======================================================================
    // Front end
    // ======================================================================

    xtc_pktdec #(
        .TAPS (TAPS)
    ) u_pktdec (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .pix_in_valid   (pix_in_valid),
        .pix_in_data    (pix_in_data),
        .pix_in_sol     (pix_in_sol),
        .pix_in_pkt     (pix_in_pkt),
        .pix_in_ready   (pix_in_ready),
        .col_we         (col_we),
        .col_row2       (col_row2),
        .col_emit       (col_emit),
        .col_flags      (col_flags),
        .col_index      (col_index),
        .col_slot       (col_slot),
        .next_index     (next_index),
        .next_slot      (next_slot),
        .next_mask_row1 (next_mask_row1),
        .next_mask_row0 (next_mask_row0),
        .lens_pitch     (lens_pitch),
        .lens_slant     (lens_slant),
        .lens_offset    (lens_offset),
        .tap_map        (tap_map),
        .coef_wr_en     (coef_wr_en),
        .coef_wr_addr   (coef_wr_addr),
        .coef_wr_data   (coef_wr_data)
    );

    xtc_phase u_phase (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .col_we       (col_we),
        .col_index    (col_index),
        .col_top      (col_flags[2]),
        .lens_pitch   (lens_pitch),
        .lens_slant   (lens_slant),
        .lens_offset  (lens_offset),
        .coef_rd_addr (coef_rd_addr)
    );

    xtc_linebuf u_linebuf (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .col_we         (col_we),
        .col_index      (col_index),
        .col_slot       (col_slot),
        .col_row2       (col_row2),
        .next_index     (next_index),
        .next_slot      (next_slot),
        .next_mask_row1 (next_mask_row1),
        .next_mask_row0 (next_mask_row0),
        .row1           (col_row1),
        .row0           (col_row0)
    );

    // ======================================================================
    // Datapath
    // ======================================================================

    xtc_winrf #(
        .TAPS (TAPS)
    ) u_winrf (
        .clk      (clk),
        .rst_n    (rst_sync_n),
        .scan_en  (scan_en),
        .col_we   (col_we),
        .col_data (col_data),
        .col_emit (col_emit),
        .col_flags (col_flags),
        .tap_map  (tap_map),
        .s2_valid (s2_valid),
        .s2_flags (s2_flags),
        .s2_opnd  (s2_opnd)
    );

    xtc_mac #(
        .TAPS (TAPS)
    ) u_mac (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .coef_rd_en   (col_emit),
        .coef_rd_addr (coef_rd_addr),
        .coef_wr_en   (coef_wr_en),
        .coef_wr_addr (coef_wr_addr),
        .coef_wr_data (coef_wr_data),
        .s2_valid     (s2_valid),
        .s2_flags     (s2_flags),
        .s2_opnd      (s2_opnd),
        .s4_valid     (s4_valid),
        .s4_flags     (s4_flags),
        .s4_sum       (s4_sum),
        .s4_carry     (s4_carry)
    );

    xtc_cdiff u_cdiff (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .s4_valid      (s4_valid),
        .s4_flags      (s4_flags),
        .s4_sum        (s4_sum),
        .s4_carry      (s4_carry),
        .pix_out_valid (pix_out_valid),
        .pix_out_data  (pix_out_data),
        .pix_out_sol   (pix_out_sol),
        .pix_out_sof   (pix_out_sof)
    );

    // the scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
