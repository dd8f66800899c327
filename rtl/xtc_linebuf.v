// ===========================================================================
// xtc_linebuf.v : line buffer for lines y and y-1
// ===========================================================================

module xtc_linebuf (
    input         clk,
    // Macro control flops take this reset synchronously, all others
    // asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input         scan_en,

    // column strobed at the last edge
    input         col_we,
    input  [9:0]  col_index,
    input         col_slot,
    input  [29:0] col_row2,

    // next column to enter the window
    input  [1:0]  next_index,
    input         next_slot,
    input         next_mask_row1,
    input         next_mask_row0,

    output [29:0] row1,
    output [29:0] row0
);

    // ======================================================================
    // Access schedule
    // ======================================================================

    // Word w holds columns 2w and 2w+1. Line y sits in slot y mod 2, whose
    // even words are in u_lb(2s) and odd words in u_lb(2s+1), at address w/2.
    // After the even column of word w has entered, both slots read word w+2,
    // which is word 0 or 1 of the next line at the end of a line. After its
    // odd column, the slot of the current line writes the pair. A macro thus
    // sees at most one read and one write in four columns, never both on one
    // edge.
    localparam [9:0] LAST_READ_AHEAD = 10'd972;

    wire       even_entered  = col_we && !col_index[0];
    wire       odd_entered   = col_we &&  col_index[0];
    wire       word_odd      = col_index[1];

    wire [7:0] write_address = col_index[9:2];
    wire [7:0] read_address  = (col_index >= LAST_READ_AHEAD) ? 8'd0 : col_index[9:2] + 8'd1;

    wire       read_even     = even_entered && !word_odd;
    wire       read_odd      = even_entered &&  word_odd;
    wire [3:0] write_bank;

    assign write_bank[0] = odd_entered && !word_odd && !col_slot;
    assign write_bank[1] = odd_entered &&  word_odd && !col_slot;
    assign write_bank[2] = odd_entered && !word_odd &&  col_slot;
    assign write_bank[3] = odd_entered &&  word_odd &&  col_slot;

    wire [3:0] read_bank     = {read_odd, read_even, read_odd, read_even};

    // ======================================================================
    // Macro controls
    // ======================================================================

    // Control pins take a synchronous reset, so a reset cannot cut a write
    // short. Address and data take none.
    reg  [3:0]  men_q;
    reg  [3:0]  wen_q;
    reg  [3:0]  ren_q;
    reg  [7:0]  address_q [0:3];
    reg  [29:0] even_pixel_q;
    reg  [63:0] din_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            men_q <= 4'd0;
            wen_q <= 4'd0;
            ren_q <= 4'd0;
        end else begin
            men_q <= read_bank | write_bank;
            wen_q <= write_bank;
            ren_q <= read_bank;
        end
    end

    integer bank;
    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (write_bank[bank])
                address_q[bank] <= write_address;
            else
                address_q[bank] <= read_address;
        end
    end

    // pixel pair of line y+1
    always @(posedge clk) begin
        if (even_entered)
            even_pixel_q <= col_row2;
        if (odd_entered)
            din_q <= {4'd0, col_row2, even_pixel_q};
    end

    // ======================================================================
    // Macros
    // ======================================================================

    // bits 63:60 of each word are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] dout0;
    wire [63:0] dout1;
    wire [63:0] dout2;
    wire [63:0] dout3;
    /* verilator lint_on UNUSEDSIGNAL */

    xtc_sram_256x64 u_lb0 (
        .clk  (clk),
        .men  (men_q[0]),
        .wen  (wen_q[0]),
        .ren  (ren_q[0]),
        .addr (address_q[0]),
        .din  (din_q),
        .dout (dout0)
    );

    xtc_sram_256x64 u_lb1 (
        .clk  (clk),
        .men  (men_q[1]),
        .wen  (wen_q[1]),
        .ren  (ren_q[1]),
        .addr (address_q[1]),
        .din  (din_q),
        .dout (dout1)
    );

    xtc_sram_256x64 u_lb2 (
        .clk  (clk),
        .men  (men_q[2]),
        .wen  (wen_q[2]),
        .ren  (ren_q[2]),
        .addr (address_q[2]),
        .din  (din_q),
        .dout (dout2)
    );

    xtc_sram_256x64 u_lb3 (
        .clk  (clk),
        .men  (men_q[3]),
        .wen  (wen_q[3]),
        .ren  (ren_q[3]),
        .addr (address_q[3]),
        .din  (din_q),
        .dout (dout3)
    );

    // ======================================================================
    // Capture registers
    // ======================================================================

    // Each read is captured at the edge after it, on a clock gated by the
    // read, and held until the next read of the same parity. The macro
    // output goes straight into these flops.
    reg  capture_even_q;
    reg  capture_odd_q;
    wire capture_even_clk;
    wire capture_odd_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_even_q <= 1'b0;
            capture_odd_q  <= 1'b0;
        end else begin
            capture_even_q <= ren_q[0];
            capture_odd_q  <= ren_q[1];
        end
    end

    xtc_cg u_cg_even (
        .clk     (clk),
        .en      (capture_even_q),
        .test_en (scan_en),
        .gclk    (capture_even_clk)
    );

    xtc_cg u_cg_odd (
        .clk     (clk),
        .en      (capture_odd_q),
        .test_en (scan_en),
        .gclk    (capture_odd_clk)
    );

    reg  [59:0] word0_q;
    reg  [59:0] word1_q;
    reg  [59:0] word2_q;
    reg  [59:0] word3_q;

    always @(posedge capture_even_clk) begin
        word0_q <= dout0[59:0];
        word2_q <= dout2[59:0];
    end

    always @(posedge capture_odd_clk) begin
        word1_q <= dout1[59:0];
        word3_q <= dout3[59:0];
    end

    // ======================================================================
    // Row registers
    // ======================================================================

    // The read of word w+2 lands two edges after the even column of word w,
    // so the odd pixel of word w is copied out first. It is taken from the
    // capture register when the odd column follows at once, and from this
    // copy otherwise.
    reg  [29:0] odd_slot0_q;
    reg  [29:0] odd_slot1_q;

    always @(posedge clk) begin
        if (even_entered) begin
            odd_slot0_q <= word_odd ? word1_q[59:30] : word0_q[59:30];
            odd_slot1_q <= word_odd ? word3_q[59:30] : word2_q[59:30];
        end
    end

    wire [59:0] slot0_word  = next_index[1] ? word1_q : word0_q;
    wire [59:0] slot1_word  = next_index[1] ? word3_q : word2_q;

    wire [29:0] slot0_pixel = !next_index[0] ? slot0_word[29:0]
                            : col_we         ? slot0_word[59:30]
                            :                  odd_slot0_q;
    wire [29:0] slot1_pixel = !next_index[0] ? slot1_word[29:0]
                            : col_we         ? slot1_word[59:30]
                            :                  odd_slot1_q;

    // line y sits in the slot of the other parity, line y-1 in the slot that
    // line y+1 overwrites
    wire [29:0] row1_next   = next_slot ? slot0_pixel : slot1_pixel;
    wire [29:0] row0_next   = next_slot ? slot1_pixel : slot0_pixel;

    reg  [29:0] row1_q;
    reg  [29:0] row0_q;

    always @(posedge clk) begin
        row1_q <= next_mask_row1 ? 30'd0 : row1_next;
        row0_q <= next_mask_row0 ? 30'd0 : row0_next;
    end

    assign row1 = row1_q;
    assign row0 = row0_q;

endmodule
