// ===========================================================================
// xtc_cdiff.v : rounding, residue loop, residue store, output register
// ===========================================================================

module xtc_cdiff (
    input             clk,
    // rst_n resets the macro control flops synchronously and all others
    // asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input             rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input             scan_en,
    input             s4_valid,
    input      [2:0]  s4_flags,
    input      [71:0] s4_sum,
    input      [71:0] s4_carry,
    output reg        pix_out_valid,
    output reg [29:0] pix_out_data,
    output reg        pix_out_sol,
    output reg        pix_out_sof
);

    localparam [9:0] LAST_COLUMN  = 10'd959;
    localparam [9:0] LAST_FETCH   = 10'd951;
    localparam [9:0] LAST_CAPTURE = 10'd955;

    // Residue words hold pixels 2u (bits 23:0) and 2u+1 (bits 47:24) of one
    // line, each {R, G, B} of 8 bits. Even words are in u_rs0, odd words in
    // u_rs1, at address u/2.

    genvar lane;
    genvar macro;

    // ======================================================================
    // Column count (S4)
    // ======================================================================

    wire s4_top = s4_flags[2];
    wire s4_sof = s4_flags[1];
    wire s4_sol = s4_flags[0];

    reg  [9:0] next_column;
    wire [9:0] column = s4_sol ? 10'd0 : next_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_column <= 10'd0;
        else if (s4_valid)
            next_column <= column + 10'd1;
    end

    // An odd column is the last reader of its word, and the last column
    // ends the line.
    wire pair_done = s4_valid & column[0];
    wire line_done = s4_valid & (column == LAST_COLUMN);

    // ======================================================================
    // Read schedule
    // ======================================================================

    // After each line the store is read again from word 0: words 0 and 1
    // (step 1) go to the buffer, words 2 and 3 (step 3) wait in the capture
    // registers. At least 16 column strobes separate two lines, which covers
    // the five clocks of this refill.
    reg  [2:0] fill_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_step <= 3'd1;
        else if (line_done)
            fill_step <= 3'd1;
        else if (fill_step == 3'd4)
            fill_step <= 3'd0;
        else if (fill_step != 3'd0)
            fill_step <= fill_step + 3'd1;
    end

    wire fill_read = (fill_step == 3'd1) | (fill_step == 3'd3);
    wire fill_load = (fill_step == 3'd4);

    // Leaving odd column 2m+1 frees the capture register that held word m+2
    // and asks for word m+4 in its place, four columns ahead of its use.
    wire       fetch        = pair_done & (column <= LAST_FETCH);
    wire [7:0] read_address = fill_read ? {7'd0, fill_step[1]} : column[9:2] + 8'd2;
    wire [1:0] read_request;

    assign read_request[0] = fill_read | (fetch & ~column[1]);
    assign read_request[1] = fill_read | (fetch & column[1]);

    // ======================================================================
    // Write buffer
    // ======================================================================

    // An odd column completes its word at the S6 edge. The write goes to the
    // macro at the next edge unless that macro is read there, and then it
    // waits one clock in the buffer. No macro is read on two edges in a row,
    // and words complete at most every second clock, so one word of buffer
    // is enough.
    reg         s5_valid;
    reg  [9:0]  s5_column;
    wire [23:0] residue_next;

    wire word_done = s5_valid & s5_column[0];
    wire even_done = s5_valid & ~s5_column[0];

    wire        even_clock;
    wire        word_clock;
    reg  [23:0] even_residue;
    reg  [47:0] write_data;
    reg  [7:0]  write_address;
    reg         write_macro;
    reg         write_pending;

    xtc_cg u_cg_even (
        .clk     (clk),
        .en      (even_done),
        .test_en (scan_en),
        .gclk    (even_clock)
    );

    always @(posedge even_clock)
        even_residue <= residue_next;

    xtc_cg u_cg_word (
        .clk     (clk),
        .en      (word_done),
        .test_en (scan_en),
        .gclk    (word_clock)
    );

    always @(posedge word_clock) begin
        write_data    <= {residue_next, even_residue};
        write_address <= s5_column[9:2];
        write_macro   <= s5_column[1];
    end

    wire new_blocked   = read_request[s5_column[1]];
    wire issue_new     = word_done & ~new_blocked;
    wire issue_pending = write_pending & ~read_request[write_macro];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (word_done)
            write_pending <= new_blocked;
        else if (issue_pending)
            write_pending <= 1'b0;
    end

    wire [7:0] issue_address = issue_new ? s5_column[9:2] : write_address;
    wire [1:0] write_request;

    assign write_request[0] = (issue_new & ~s5_column[1]) | (issue_pending & ~write_macro);
    assign write_request[1] = (issue_new & s5_column[1])  | (issue_pending & write_macro);

    // ======================================================================
    // Residue store
    // ======================================================================

    // The control flops at the macro pins reset synchronously, so a reset
    // never cuts a write short.
    reg  [1:0]  store_men;
    reg  [1:0]  store_wen;
    reg  [1:0]  store_ren;
    reg  [15:0] store_addr;
    reg  [1:0]  read_done;
    wire [95:0] store_dout;
    wire [95:0] capture;

    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : g_store
            wire        capture_clock;
            reg  [47:0] capture_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    store_men[macro] <= 1'b0;
                    store_wen[macro] <= 1'b0;
                    store_ren[macro] <= 1'b0;
                end else begin
                    store_men[macro] <= read_request[macro] | write_request[macro];
                    store_wen[macro] <= write_request[macro];
                    store_ren[macro] <= read_request[macro];
                end
            end

            always @(posedge clk)
                store_addr[8*macro +: 8] <= read_request[macro] ? read_address : issue_address;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_done[macro] <= 1'b0;
                else
                    read_done[macro] <= store_ren[macro];
            end

            // capture at the macro pins
            xtc_cg u_cg_capture (
                .clk     (clk),
                .en      (read_done[macro]),
                .test_en (scan_en),
                .gclk    (capture_clock)
            );

            always @(posedge capture_clock)
                capture_q <= store_dout[48*macro +: 48];

            assign capture[48*macro +: 48] = capture_q;
        end
    endgenerate

    xtc_sram_256x48 u_rs0 (
        .clk  (clk),
        .men  (store_men[0]),
        .wen  (store_wen[0]),
        .ren  (store_ren[0]),
        .addr (store_addr[7:0]),
        .din  (write_data),
        .dout (store_dout[47:0])
    );

    xtc_sram_256x48 u_rs1 (
        .clk  (clk),
        .men  (store_men[1]),
        .wen  (store_wen[1]),
        .ren  (store_ren[1]),
        .addr (store_addr[15:8]),
        .din  (write_data),
        .dout (store_dout[95:48])
    );

    // ======================================================================
    // Above-line buffer
    // ======================================================================

    // current holds the word of column x, following the word after it.
    wire        buffer_clock;
    wire        buffer_load = fill_load | pair_done;
    reg  [47:0] current;
    reg  [47:0] following;

    xtc_cg u_cg_buffer (
        .clk     (clk),
        .en      (buffer_load),
        .test_en (scan_en),
        .gclk    (buffer_clock)
    );

    always @(posedge buffer_clock) begin
        if (fill_load) begin
            current   <= capture[47:0];
            following <= capture[95:48];
        end else begin
            current   <= following;
            following <= column[1] ? capture[95:48] : capture[47:0];
        end
    end

    // residues of (x, y-1) and (x+1, y-1)
    wire        last_column = (column == LAST_COLUMN);
    // the quarter shift drops the two low bits of each residue
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] above_here  = column[0] ? current[47:24] : current[23:0];
    wire [23:0] above_right = column[0] ? following[23:0] : current[47:24];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        here_zero   = s4_top;
    wire        right_zero  = s4_top | last_column;

    // ======================================================================
    // S5: rounding and above residues
    // ======================================================================

    // v + (r(x,y-1) >>> 2) + (r(x+1,y-1) >>> 2) is taken as
    // (s + 128 + 256 * (the two quarter residues)) >>> 8, so one carry
    // network serves the whole sum. The result is limited to 12 bits, which
    // the clamp in S6 cannot tell apart from the full value, because the
    // left residue moves it by at most 64.
    wire        s5_clock;
    reg  [35:0] s5_level;
    reg         s5_sol;
    reg         s5_sof;

    wire [35:0] level_next;

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_round
            localparam RESIDUE = 8*(2 - lane);

            wire [5:0]  here_quarter  = here_zero ? 6'd0 : above_here[RESIDUE + 2 +: 6];
            wire [5:0]  right_quarter = right_zero ? 6'd0 : above_right[RESIDUE + 2 +: 6];
            wire [23:0] here_term     = {{10{here_quarter[5]}}, here_quarter, 8'd0};
            wire [23:0] right_term    = {{10{right_quarter[5]}}, right_quarter, 8'd0};

            // bits 7:0 of the sum are dropped by the shift
            /* verilator lint_off UNUSEDSIGNAL */
            wire [23:0] total         = s4_sum[24*lane +: 24] + s4_carry[24*lane +: 24] + 24'd128 + here_term + right_term;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        fits          = (total[23:19] == 5'b00000) | (total[23:19] == 5'b11111);

            assign level_next[12*lane +: 12] = fits ? total[19:8] : {total[23], {11{~total[23]}}};
        end
    endgenerate

    xtc_cg u_cg_s5 (
        .clk     (clk),
        .en      (s4_valid),
        .test_en (scan_en),
        .gclk    (s5_clock)
    );

    always @(posedge s5_clock) begin
        s5_level  <= level_next;
        s5_column <= column;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_sol   <= 1'b0;
            s5_sof   <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_sol   <= s4_valid & s4_sol;
            s5_sof   <= s4_valid & s4_sof;
        end
    end

    // ======================================================================
    // S6: left residue, clamp and saturation
    // ======================================================================

    // the left neighbour's residue is only read as r >>> 1
    wire        residue_clock;
    reg  [20:0] left_half_q;
    wire [29:0] pixel_next;

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_clamp
            localparam RESIDUE = 8*(2 - lane);
            localparam PIXEL   = 10*(2 - lane);

            wire [6:0]         left_half    = s5_sol ? 7'd0 : left_half_q[7*(2 - lane) +: 7];
            wire signed [12:0] level        = {s5_level[12*lane + 11], s5_level[12*lane +: 12]};
            wire signed [12:0] left_term    = {{6{left_half[6]}}, left_half};
            wire signed [12:0] value        = level + left_term;
            wire               below        = value[12];
            wire               above        = ~value[12] & (value[11:10] != 2'b00);
            wire signed [12:0] excess       = value - 13'sd1023;
            reg         [7:0]  residue_lane;

            always @(*) begin
                if (below)
                    residue_lane = (value < -13'sd128) ? 8'h80 : value[7:0];
                else if (above)
                    residue_lane = (excess > 13'sd127) ? 8'h7F : excess[7:0];
                else
                    residue_lane = 8'h00;
            end

            assign pixel_next[PIXEL +: 10]    = below ? 10'd0 : (above ? 10'd1023 : value[9:0]);
            assign residue_next[RESIDUE +: 8] = residue_lane;
        end
    endgenerate

    xtc_cg u_cg_residue (
        .clk     (clk),
        .en      (s5_valid),
        .test_en (scan_en),
        .gclk    (residue_clock)
    );

    always @(posedge residue_clock) begin
        left_half_q[20:14] <= residue_next[23:17];
        left_half_q[13:7]  <= residue_next[15:9];
        left_half_q[6:0]   <= residue_next[7:1];
    end

    // output register, 0 while not valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_out_valid <= 1'b0;
            pix_out_data  <= 30'd0;
            pix_out_sol   <= 1'b0;
            pix_out_sof   <= 1'b0;
        end else begin
            pix_out_valid <= s5_valid;
            pix_out_data  <= s5_valid ? pixel_next : 30'd0;
            pix_out_sol   <= s5_sol;
            pix_out_sof   <= s5_sof;
        end
    end

    // ======================================================================
    // Checks
    // ======================================================================

`ifndef SYNTHESIS
    // words waiting in the capture registers
    reg [1:0] captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 2'b00;
        end else begin
            if (fill_load)
                captured <= 2'b00;
            else if (pair_done & (column <= LAST_CAPTURE))
                captured[column[1]] <= 1'b0;

            if (read_done[0])
                captured[0] <= 1'b1;
            if (read_done[1])
                captured[1] <= 1'b1;
        end
    end

    one_access_rs0:   assert property (@(posedge clk) disable iff (!rst_n) !(store_ren[0] && store_wen[0]));
    one_access_rs1:   assert property (@(posedge clk) disable iff (!rst_n) !(store_ren[1] && store_wen[1]));
    no_lost_word:     assert property (@(posedge clk) disable iff (!rst_n) !(word_done && write_pending));
    refill_done:      assert property (@(posedge clk) disable iff (!rst_n) s4_valid |-> (fill_step == 3'd0));
    word_ready:       assert property (@(posedge clk) disable iff (!rst_n) (pair_done && (column <= LAST_CAPTURE)) |-> captured[column[1]]);
    no_overwrite_rs0: assert property (@(posedge clk) disable iff (!rst_n) read_done[0] |-> (!captured[0] || fill_load || (pair_done && !column[1])));
    no_overwrite_rs1: assert property (@(posedge clk) disable iff (!rst_n) read_done[1] |-> (!captured[1] || fill_load || (pair_done && column[1])));
    line_length:      assert property (@(posedge clk) disable iff (!rst_n) (s4_valid && !s4_sol) |-> (next_column <= LAST_COLUMN));
`endif

endmodule
