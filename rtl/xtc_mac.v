// ===========================================================================
// xtc_mac.v : coefficient store, products and lane sums
// ===========================================================================

module xtc_mac #(
    parameter TAPS = 11
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  coef_rd_en,
    input  [7:0]           coef_rd_addr,
    input                  coef_wr_en,
    input  [7:0]           coef_wr_addr,
    // coefficients of taps at or above TAPS are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  [329:0]         coef_wr_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input                  s2_valid,
    input  [2:0]           s2_flags,
    input  [3*TAPS*10-1:0] s2_opnd,
    output reg             s4_valid,
    output reg [2:0]       s4_flags,
    output [71:0]          s4_sum,
    output [71:0]          s4_carry
);

    localparam LOW_TAPS  = (TAPS > 6) ? 6 : TAPS;
    localparam HIGH_TAPS = TAPS - LOW_TAPS;

    // Each product carries 2^19 - 2^9 on top of its value (xtc_csmul), so
    // each band adds its count of taps times 2^9 - 2^19, modulo 2^24.
    localparam [23:0] PRODUCT_OFFSET = 24'hF80200;
    localparam [31:0] LOW_PRODUCTS   = LOW_TAPS * PRODUCT_OFFSET;
    localparam [31:0] HIGH_PRODUCTS  = HIGH_TAPS * PRODUCT_OFFSET;
    localparam [23:0] LOW_OFFSET     = LOW_PRODUCTS[23:0];
    localparam [23:0] HIGH_OFFSET    = HIGH_PRODUCTS[23:0];

    genvar lane;
    genvar tap;

    // ======================================================================
    // Coefficient store
    // ======================================================================

    // A write wins over a read. Reads come only in active frames and writes
    // only outside them, so the two never meet in normal operation.
    wire       coef_men  = coef_rd_en | coef_wr_en;
    wire       coef_ren  = coef_rd_en & ~coef_wr_en;
    wire [7:0] coef_addr = coef_wr_en ? coef_wr_addr : coef_rd_addr;

    // lane c of each half at [64c +: 64]; the macros' spare bits are unused
    wire [191:0] low_din;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [191:0] low_dout;
    wire [191:0] high_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_din
            assign low_din[64*lane +: 64] = {{(64 - 10*LOW_TAPS){1'b0}}, coef_wr_data[110*lane +: 10*LOW_TAPS]};
        end
    endgenerate

    // lane R taps 0-5
    xtc_sram_256x64 u_coef0 (
        .clk  (clk),
        .men  (coef_men),
        .wen  (coef_wr_en),
        .ren  (coef_ren),
        .addr (coef_addr),
        .din  (low_din[63:0]),
        .dout (low_dout[63:0])
    );

    // lane G taps 0-5
    xtc_sram_256x64 u_coef2 (
        .clk  (clk),
        .men  (coef_men),
        .wen  (coef_wr_en),
        .ren  (coef_ren),
        .addr (coef_addr),
        .din  (low_din[127:64]),
        .dout (low_dout[127:64])
    );

    // lane B taps 0-5
    xtc_sram_256x64 u_coef3 (
        .clk  (clk),
        .men  (coef_men),
        .wen  (coef_wr_en),
        .ren  (coef_ren),
        .addr (coef_addr),
        .din  (low_din[191:128]),
        .dout (low_dout[191:128])
    );

    generate
        if (HIGH_TAPS > 0) begin : g_high_store
            wire [191:0] high_din;

            for (lane = 0; lane < 3; lane = lane + 1) begin : g_din
                assign high_din[64*lane +: 64] = {{(64 - 10*HIGH_TAPS){1'b0}}, coef_wr_data[110*lane + 60 +: 10*HIGH_TAPS]};
            end

            // lane R taps 6-10
            xtc_sram_256x64 u_coef1 (
                .clk  (clk),
                .men  (coef_men),
                .wen  (coef_wr_en),
                .ren  (coef_ren),
                .addr (coef_addr),
                .din  (high_din[63:0]),
                .dout (high_dout[63:0])
            );

            // lane G taps 6-10
            xtc_sram_256x64 u_coef5 (
                .clk  (clk),
                .men  (coef_men),
                .wen  (coef_wr_en),
                .ren  (coef_ren),
                .addr (coef_addr),
                .din  (high_din[127:64]),
                .dout (high_dout[127:64])
            );

            // lane B taps 6-10
            xtc_sram_256x64 u_coef4 (
                .clk  (clk),
                .men  (coef_men),
                .wen  (coef_wr_en),
                .ren  (coef_ren),
                .addr (coef_addr),
                .din  (high_din[191:128]),
                .dout (high_dout[191:128])
            );
        end else begin : g_no_high_store
            assign high_dout = 192'd0;
        end
    endgenerate

    // ======================================================================
    // Stage valid and flags
    // ======================================================================

    // coef_read marks a macro read at the S1 edge and enables the capture
    // at S2.
    reg       coef_read;
    reg       s3_valid;
    reg [2:0] s3_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_read <= 1'b0;
            s3_valid  <= 1'b0;
            s3_flags  <= 3'd0;
            s4_valid  <= 1'b0;
            s4_flags  <= 3'd0;
        end else begin
            coef_read <= coef_ren;
            s3_valid  <= s2_valid;
            s3_flags  <= s2_valid ? s2_flags : 3'd0;
            s4_valid  <= s3_valid;
            s4_flags  <= s3_flags;
        end
    end

    // ======================================================================
    // Lanes
    // ======================================================================

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            wire [23:0] low_sum;
            wire [23:0] low_carry;
            wire [23:0] lane_sum;
            wire [23:0] lane_carry;

            // ---------------------------------------------------------------
            // Taps 0-5
            // ---------------------------------------------------------------

            wire                    low_capture_clock;
            wire                    low_product_clock;
            reg  [10*LOW_TAPS-1:0]  low_coef;
            reg  [20*LOW_TAPS-1:0]  low_product_sum;
            reg  [20*LOW_TAPS-1:0]  low_product_carry;
            wire [20*LOW_TAPS-1:0]  low_next_sum;
            wire [20*LOW_TAPS-1:0]  low_next_carry;
            wire [24*(2*LOW_TAPS+1)-1:0] low_rows;

            // capture at the macro pins
            xtc_cg u_cg_low_capture (
                .clk     (clk),
                .en      (coef_read),
                .test_en (scan_en),
                .gclk    (low_capture_clock)
            );

            always @(posedge low_capture_clock)
                low_coef <= low_dout[64*lane +: 10*LOW_TAPS];

            // products
            for (tap = 0; tap < LOW_TAPS; tap = tap + 1) begin : g_low_tap
                xtc_csmul u_mul (
                    .pixel (s2_opnd[10*(TAPS*lane + tap) +: 10]),
                    .coef  (low_coef[10*tap +: 10]),
                    .sum   (low_next_sum[20*tap +: 20]),
                    .carry (low_next_carry[20*tap +: 20])
                );

                assign low_rows[24*(2*tap)   +: 24] = {4'd0, low_product_sum[20*tap +: 20]};
                assign low_rows[24*(2*tap+1) +: 24] = {4'd0, low_product_carry[20*tap +: 20]};
            end

            xtc_cg u_cg_low_product (
                .clk     (clk),
                .en      (s2_valid),
                .test_en (scan_en),
                .gclk    (low_product_clock)
            );

            always @(posedge low_product_clock) begin
                low_product_sum   <= low_next_sum;
                low_product_carry <= low_next_carry;
            end

            // band sum
            assign low_rows[24*(2*LOW_TAPS) +: 24] = LOW_OFFSET;

            xtc_csa_tree #(
                .ROWS  (2*LOW_TAPS + 1),
                .WIDTH (24)
            ) u_low_tree (
                .rows  (low_rows),
                .sum   (low_sum),
                .carry (low_carry)
            );

            // ---------------------------------------------------------------
            // Taps 6-10
            // ---------------------------------------------------------------

            if (HIGH_TAPS > 0) begin : g_high
                wire [23:0]              high_sum;
                wire [23:0]              high_carry;
                wire                     high_capture_clock;
                wire                     high_product_clock;
                reg  [10*HIGH_TAPS-1:0]  high_coef;
                reg  [20*HIGH_TAPS-1:0]  high_product_sum;
                reg  [20*HIGH_TAPS-1:0]  high_product_carry;
                wire [20*HIGH_TAPS-1:0]  high_next_sum;
                wire [20*HIGH_TAPS-1:0]  high_next_carry;
                wire [24*(2*HIGH_TAPS+1)-1:0] high_rows;

                // capture at the macro pins
                xtc_cg u_cg_high_capture (
                    .clk     (clk),
                    .en      (coef_read),
                    .test_en (scan_en),
                    .gclk    (high_capture_clock)
                );

                always @(posedge high_capture_clock)
                    high_coef <= high_dout[64*lane +: 10*HIGH_TAPS];

                // products
                for (tap = 0; tap < HIGH_TAPS; tap = tap + 1) begin : g_high_tap
                    xtc_csmul u_mul (
                        .pixel (s2_opnd[10*(TAPS*lane + 6 + tap) +: 10]),
                        .coef  (high_coef[10*tap +: 10]),
                        .sum   (high_next_sum[20*tap +: 20]),
                        .carry (high_next_carry[20*tap +: 20])
                    );

                    assign high_rows[24*(2*tap)   +: 24] = {4'd0, high_product_sum[20*tap +: 20]};
                    assign high_rows[24*(2*tap+1) +: 24] = {4'd0, high_product_carry[20*tap +: 20]};
                end

                xtc_cg u_cg_high_product (
                    .clk     (clk),
                    .en      (s2_valid),
                    .test_en (scan_en),
                    .gclk    (high_product_clock)
                );

                always @(posedge high_product_clock) begin
                    high_product_sum   <= high_next_sum;
                    high_product_carry <= high_next_carry;
                end

                // band sum
                assign high_rows[24*(2*HIGH_TAPS) +: 24] = HIGH_OFFSET;

                xtc_csa_tree #(
                    .ROWS  (2*HIGH_TAPS + 1),
                    .WIDTH (24)
                ) u_high_tree (
                    .rows  (high_rows),
                    .sum   (high_sum),
                    .carry (high_carry)
                );

                // The two bands meet only as two carry-save pairs.
                xtc_csa_tree #(
                    .ROWS  (4),
                    .WIDTH (24)
                ) u_merge_tree (
                    .rows  ({high_carry, high_sum, low_carry, low_sum}),
                    .sum   (lane_sum),
                    .carry (lane_carry)
                );
            end else begin : g_low_only
                assign lane_sum   = low_sum;
                assign lane_carry = low_carry;
            end

            // ---------------------------------------------------------------
            // Lane sum register
            // ---------------------------------------------------------------

            wire        sum_clock;
            reg  [23:0] sum_q;
            reg  [23:0] carry_q;

            xtc_cg u_cg_sum (
                .clk     (clk),
                .en      (s3_valid),
                .test_en (scan_en),
                .gclk    (sum_clock)
            );

            always @(posedge sum_clock) begin
                sum_q   <= lane_sum;
                carry_q <= lane_carry;
            end

            assign s4_sum[24*lane +: 24]   = sum_q;
            assign s4_carry[24*lane +: 24] = carry_q;
        end
    endgenerate

endmodule
