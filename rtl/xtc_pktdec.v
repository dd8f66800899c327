// ===========================================================================
// xtc_pktdec.v : input register, packet decoder, frame and line state
// ===========================================================================

module xtc_pktdec #(
    parameter TAPS = 11
) (
    input              clk,
    // Macro control flops take this reset synchronously, all others
    // asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input              rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input              scan_en,

    input              pix_in_valid,
    input      [29:0]  pix_in_data,
    input              pix_in_sol,
    input              pix_in_pkt,
    output             pix_in_ready,

    output             col_we,
    output     [29:0]  col_row2,
    output             col_emit,
    output     [2:0]   col_flags,
    output     [9:0]   col_index,
    output             col_slot,

    output     [1:0]   next_index,
    output             next_slot,
    output             next_mask_row1,
    output             next_mask_row0,

    output     [23:0]  lens_pitch,
    output     [23:0]  lens_slant,
    output     [23:0]  lens_offset,
    output     [230:0] tap_map,

    output             coef_wr_en,
    output     [7:0]   coef_wr_addr,
    output     [329:0] coef_wr_data
);

    // ======================================================================
    // Constants
    // ======================================================================

    // frame states
    localparam [2:0] IDLE  = 3'd0;    // no frame active
    localparam [2:0] ARMED = 3'd1;    // frame active, line 0 not started
    localparam [2:0] LINE  = 3'd2;    // line in progress
    localparam [2:0] GAP   = 3'd3;    // line complete, more lines follow
    localparam [2:0] LAST  = 3'd4;    // last line complete, flush pending
    localparam [2:0] PAD   = 3'd5;    // cut line padded with zeros
    localparam [2:0] FLUSH = 3'd6;    // zero line after the last line

    // packet types
    localparam [3:0] TYPE_FRAME = 4'd1;
    localparam [3:0] TYPE_LENS  = 4'd2;
    localparam [3:0] TYPE_TAPS  = 4'd3;
    localparam [3:0] TYPE_COEF  = 4'd4;

    localparam [1:0] PACKET_LENS = 2'd0;
    localparam [1:0] PACKET_TAPS = 2'd1;
    localparam [1:0] PACKET_COEF = 2'd2;

    // line geometry
    localparam [9:0]  LINE_WORDS  = 10'd976;
    localparam [9:0]  LAST_COLUMN = 10'd975;
    localparam [9:0]  FIRST_EMIT  = 10'd13;
    localparam [9:0]  LAST_EMIT   = 10'd972;
    localparam [10:0] CADENCE     = 11'd1200;
    localparam [11:0] MAX_HEIGHT  = 12'd2160;

    // entry 11c + t reads subpixel c of line y, centred on the output pixel
    /* verilator lint_off UNUSEDSIGNAL */
    function [230:0] tap_map_reset;
        input integer taps_count;
        integer       lane;
        integer       tap;
        integer       entry;
        begin
            tap_map_reset = 231'd0;
            for (lane = 0; lane < 3; lane = lane + 1) begin
                for (tap = 0; tap < 11; tap = tap + 1) begin
                    entry = 36*lane + 12 + tap + 6 - taps_count/2;
                    tap_map_reset[7*(11*lane + tap) +: 7] = entry[6:0];
                end
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [230:0] TAP_MAP_RESET = tap_map_reset(TAPS);

    // ======================================================================
    // Registers
    // ======================================================================

    // port
    reg         ready_q;
    reg         ready_port_q;

    // input register (S0)
    reg         input_valid_q;
    reg         input_replay_q;
    reg         input_sol_q;
    reg         input_pkt_q;
    reg  [29:0] input_data_q;

    // column interface
    reg         col_we_q;
    reg         col_emit_q;
    reg  [2:0]  col_flags_q;
    reg  [9:0]  col_index_q;
    reg  [9:0]  col_after_q;
    reg         col_last_q;
    reg         col_before_last_q;
    reg  [11:0] col_line_q;

    // frame and line state
    reg  [2:0]  state_q;
    reg  [11:0] line_q;
    reg  [9:0]  column_q;
    reg         column_done_q;
    reg         column_last_q;
    reg         last_q;
    reg  [11:0] lines_left_q;
    reg  [11:0] height_q;
    reg  [10:0] timer_q;

    // hold register
    reg         hold_full_q;
    reg         hold_sol_q;
    reg         hold_pkt_q;
    reg  [29:0] hold_data_q;

    // packet parser
    reg         packet_active_q;
    reg  [1:0]  packet_type_q;
    reg  [3:0]  payload_index_q;
    reg         apply_lens_q;
    reg         apply_taps_q;
    reg         coef_wr_en_q;
    reg  [7:0]  coef_wr_addr_q;

    // configuration
    reg  [23:0]  lens_pitch_q;
    reg  [23:0]  lens_slant_q;
    reg  [23:0]  lens_offset_q;
    reg  [230:0] tap_map_q;

    wire [329:0] stage_bus;
    wire [230:0] tap_map_staged;

    // ======================================================================
    // Next state
    // ======================================================================

    // The state registers lag the input register by one clock. The values
    // below fold in the word and the column of the last edge, and every
    // decision for the word now at the port is taken from them.
    reg  [2:0]  state_next;
    reg  [11:0] line_next;
    reg  [9:0]  column_next;
    reg         last_next;
    reg  [11:0] lines_left_next;
    reg  [11:0] height_next;
    reg  [10:0] timer_next;
    reg         timer_restart;
    reg         timer_expired;
    reg         timer_expiring;
    reg         hold_load;
    reg         hold_next;
    reg         release_word;
    reg         release_column;

    reg         line_done;
    reg         next_last_column;
    reg  [9:0]  next_column;
    reg  [11:0] next_line;
    reg         next_emit;

    reg         packet_active_next;
    reg  [1:0]  packet_type_next;
    reg  [3:0]  payload_index_next;
    reg         payload_last;
    reg  [10:0] stage_write;
    reg         apply_lens_next;
    reg         apply_taps_next;
    reg         coef_write_next;
    reg         coef_address_load;

    wire [3:0]  input_type   = input_data_q[29:26];
    wire [11:0] input_height = input_data_q[11:0];
    wire        input_frame  = (input_type == TYPE_FRAME)
                            && (input_height != 12'd0)
                            && (input_height <= MAX_HEIGHT);

    always @(*) begin
        state_next      = state_q;
        line_next       = line_q;
        column_next     = column_q;
        last_next       = last_q;
        lines_left_next = lines_left_q;
        height_next     = height_q;
        hold_load       = 1'b0;
        timer_next      = (timer_q == CADENCE) ? CADENCE : timer_q + 11'd1;

        // column strobed at the last edge
        if (col_we_q) begin
            column_next = col_after_q;
            if (col_index_q == 10'd0) begin
                // count the lines left instead of comparing with H - 1
                line_next = col_line_q;
                if (state_q == ARMED)
                    lines_left_next = height_q - 12'd1;
                else
                    lines_left_next = lines_left_q - 12'd1;
                last_next = (lines_left_next == 12'd0);
                if (state_q == ARMED || state_q == GAP)
                    state_next = LINE;
            end
            if (col_last_q) begin
                case (state_q)
                    LINE:    state_next = last_q ? LAST : GAP;
                    PAD:     state_next = (hold_pkt_q || last_q) ? FLUSH : GAP;
                    FLUSH:   state_next = IDLE;
                    default: state_next = state_q;
                endcase
            end
        end

        // word that did not enter the window
        if (input_valid_q && !col_we_q) begin
            if (!input_pkt_q && input_sol_q) begin
                if (state_q == LINE) begin
                    hold_load  = 1'b1;
                    state_next = PAD;
                end else if (state_q == LAST) begin
                    hold_load  = 1'b1;
                    state_next = FLUSH;
                end
            end else if (input_pkt_q && input_sol_q) begin
                if (input_frame) begin
                    case (state_q)
                        IDLE, ARMED: begin
                            state_next  = ARMED;
                            height_next = input_height;
                        end
                        LINE: begin
                            hold_load   = 1'b1;
                            state_next  = PAD;
                            height_next = line_q + 12'd1;
                            last_next   = 1'b1;
                        end
                        GAP: begin
                            hold_load   = 1'b1;
                            state_next  = FLUSH;
                            height_next = line_q + 12'd1;
                            last_next   = 1'b1;
                        end
                        LAST: begin
                            hold_load   = 1'b1;
                            state_next  = FLUSH;
                        end
                        default: state_next = state_q;
                    endcase
                end else if (state_q == LAST) begin
                    hold_load = 1'b1;
                end else if (state_q == LINE && last_q) begin
                    // any other header ends an unfinished last line
                    hold_load  = 1'b1;
                    state_next = PAD;
                end
            end
        end

        // cadence timer, restarted by a line start taken at the port. The
        // compares read timer_q, which keeps the increment off this path.
        timer_restart  = input_valid_q && !input_replay_q && input_sol_q && !input_pkt_q;
        timer_expired  = !timer_restart && (timer_q >= CADENCE - 11'd1);
        timer_expiring = !timer_restart && (timer_q >= CADENCE - 11'd2);
        if (timer_restart)
            timer_next = 11'd1;

        // flush at 1,200 clocks after the start of the last line
        if (state_next == LAST && timer_expired)
            state_next = FLUSH;

        // hold register release
        hold_next      = hold_full_q || hold_load;
        release_word   = hold_next && (state_next == IDLE || state_next == GAP);
        release_column = release_word && (state_next == GAP);

        // next column to enter the window, with flags kept beside the
        // counters so that no compare of a sum lies on this path
        if (col_we_q) begin
            line_done        = col_last_q;
            next_last_column = col_before_last_q;
        end else begin
            line_done        = column_done_q;
            next_last_column = column_last_q;
        end
        next_column = line_done ? 10'd0 : column_next;
        if (!line_done)
            next_line = line_next;
        else if (state_next == IDLE || state_next == ARMED)
            next_line = 12'd0;
        else
            next_line = line_next + 12'd1;
        next_emit = (next_line != 12'd0)
                 && (next_column >= FIRST_EMIT)
                 && (next_column <= LAST_EMIT);
    end

    // ======================================================================
    // Packet parser
    // ======================================================================

    always @(*) begin
        packet_active_next = packet_active_q;
        packet_type_next   = packet_type_q;
        payload_index_next = payload_index_q;
        stage_write        = 11'd0;
        apply_lens_next    = 1'b0;
        apply_taps_next    = 1'b0;
        coef_write_next    = 1'b0;
        coef_address_load  = 1'b0;

        if (packet_type_q == PACKET_LENS)
            payload_last = (payload_index_q == 4'd2);
        else
            payload_last = (payload_index_q == 4'd10);

        if (input_valid_q) begin
            if (!input_pkt_q) begin
                // pixel or line start cuts the packet
                packet_active_next = 1'b0;
            end else if (input_sol_q) begin
                // a header cuts the packet and opens one only outside a frame
                packet_active_next = 1'b0;
                payload_index_next = 4'd0;
                if (state_q == IDLE) begin
                    case (input_type)
                        TYPE_LENS: begin
                            packet_active_next = 1'b1;
                            packet_type_next   = PACKET_LENS;
                        end
                        TYPE_TAPS: begin
                            packet_active_next = 1'b1;
                            packet_type_next   = PACKET_TAPS;
                        end
                        TYPE_COEF: begin
                            packet_active_next = 1'b1;
                            packet_type_next   = PACKET_COEF;
                            coef_address_load  = 1'b1;
                        end
                        default: packet_active_next = 1'b0;
                    endcase
                end
            end else if (packet_active_q) begin
                // payload word
                stage_write        = 11'd1 << payload_index_q;
                payload_index_next = payload_index_q + 4'd1;
                if (payload_last) begin
                    packet_active_next = 1'b0;
                    apply_lens_next    = (packet_type_q == PACKET_LENS);
                    apply_taps_next    = (packet_type_q == PACKET_TAPS);
                    coef_write_next    = (packet_type_q == PACKET_COEF);
                end
            end
        end
    end

    // ======================================================================
    // Port decisions
    // ======================================================================

    // Only these few gates lie between the input ports and the flops. The
    // terms that they combine come from the registers above.
    wire start_ok        = ready_q && !hold_next && (state_next == ARMED || state_next == GAP);
    wire pixel_ok        = ready_q && (state_next == LINE);
    wire pixel_emit      = pixel_ok && next_emit;
    wire internal_column = (state_next == PAD) || (state_next == FLUSH);
    wire internal_emit   = internal_column && next_emit;

    // word classes that the hold register takes
    wire hold_any_word   = (state_next == LAST);
    wire hold_line_start = (state_next == LINE);
    wire hold_frame      = (state_next == LINE) || (state_next == GAP);

    // column 975 of the last line starts the flush at the next edge
    wire flush_armed     = (state_next == LINE)
                        && last_next
                        && next_last_column
                        && timer_expiring;

    // internal strobes or a full hold register at the next edge
    wire busy            = (hold_next && !release_word)
                        || (state_next == PAD)
                        || (state_next == FLUSH && !next_last_column)
                        || (state_next == LAST && timer_expiring);

    // Ready falls after a word that fills the hold register or starts the
    // flush. The frame check on the data is the deepest input logic, so it
    // meets the word kind and the state only at the last two gates.
    wire port_accept     = pix_in_valid && ready_q;
    wire frame_type      = (pix_in_data[29:26] == TYPE_FRAME);
    wire height_nonzero  = (pix_in_data[11:0] != 12'd0);
    wire height_in_range = (pix_in_data[11:0] <= MAX_HEIGHT);
    wire port_frame      = frame_type && height_nonzero && height_in_range;

    wire hold_header     = hold_any_word || (hold_line_start && last_next);
    wire stop_word       = pix_in_sol ? (pix_in_pkt ? hold_header : (hold_any_word || hold_line_start))
                                      : (!pix_in_pkt && flush_armed);
    wire frame_case      = port_accept && pix_in_sol && pix_in_pkt && hold_frame;
    wire ready_base      = !busy && !(port_accept && stop_word);
    wire ready_next      = ready_base && !(frame_case && port_frame);

    wire col_we_next     = (pix_in_valid && !pix_in_pkt && (pix_in_sol ? start_ok : pixel_ok))
                        || internal_column
                        || release_column;
    wire col_emit_next   = (pix_in_valid && !pix_in_pkt && !pix_in_sol && pixel_emit)
                        || internal_emit;

    // ======================================================================
    // Port and input register
    // ======================================================================

    // Two copies of the ready flop keep the port pin off the internal load.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q      <= 1'b0;
            ready_port_q <= 1'b0;
        end else begin
            ready_q      <= ready_next;
            ready_port_q <= ready_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid_q  <= 1'b0;
            input_replay_q <= 1'b0;
            input_sol_q    <= 1'b0;
            input_pkt_q    <= 1'b0;
        end else begin
            input_valid_q  <= port_accept || release_word;
            input_replay_q <= release_word;
            input_sol_q    <= release_word ? hold_sol_q : pix_in_sol;
            input_pkt_q    <= release_word ? hold_pkt_q : pix_in_pkt;
        end
    end

    // Pad and flush columns take row 2 from this register, so it loads 0
    // whenever neither the port nor the hold register supplies a word.
    always @(posedge clk) begin
        input_data_q <= (pix_in_data & {30{ready_q}}) | (hold_data_q & {30{release_word}});
    end

    // ======================================================================
    // Column interface
    // ======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_we_q    <= 1'b0;
            col_flags_q <= 3'd0;
            col_index_q       <= 10'd0;
            col_after_q       <= 10'd1;
            col_last_q        <= 1'b0;
            col_before_last_q <= 1'b0;
            col_line_q        <= 12'd0;
        end else begin
            col_we_q    <= col_we_next;
            col_flags_q <= {next_line == 12'd1,
                            (next_line == 12'd1) && (next_column == FIRST_EMIT),
                            next_column == FIRST_EMIT};
            col_index_q       <= next_column;
            col_after_q       <= next_column + 10'd1;
            col_last_q        <= (next_column == LAST_COLUMN);
            col_before_last_q <= (next_column == LAST_COLUMN - 10'd1);
            col_line_q        <= next_line;
        end
    end

    // col_emit reads the coefficient macros, so its reset is synchronous
    always @(posedge clk) begin
        if (!rst_n)
            col_emit_q <= 1'b0;
        else
            col_emit_q <= col_emit_next;
    end

    // ======================================================================
    // Frame state and hold register
    // ======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= IDLE;
            line_q        <= 12'd0;
            column_q      <= LINE_WORDS;
            column_done_q <= 1'b1;
            column_last_q <= 1'b0;
            last_q        <= 1'b0;
            lines_left_q  <= 12'd0;
            height_q      <= 12'd0;
            timer_q       <= 11'd0;
            hold_full_q   <= 1'b0;
            hold_sol_q    <= 1'b0;
            hold_pkt_q    <= 1'b0;
        end else begin
            state_q       <= state_next;
            line_q        <= line_next;
            column_q      <= column_next;
            column_done_q <= (column_next == LINE_WORDS);
            column_last_q <= (column_next == LAST_COLUMN);
            last_q        <= last_next;
            lines_left_q  <= lines_left_next;
            height_q      <= height_next;
            timer_q       <= timer_next;
            hold_full_q   <= hold_next && !release_word;
            if (hold_load) begin
                hold_sol_q <= input_sol_q;
                hold_pkt_q <= input_pkt_q;
            end
        end
    end

    always @(posedge clk) begin
        if (hold_load)
            hold_data_q <= input_data_q;
    end

    // ======================================================================
    // Packet registers
    // ======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_active_q <= 1'b0;
            packet_type_q   <= PACKET_LENS;
            payload_index_q <= 4'd0;
            apply_lens_q    <= 1'b0;
            apply_taps_q    <= 1'b0;
        end else begin
            packet_active_q <= packet_active_next;
            packet_type_q   <= packet_type_next;
            payload_index_q <= payload_index_next;
            apply_lens_q    <= apply_lens_next;
            apply_taps_q    <= apply_taps_next;
        end
    end

    // coef_wr_en writes the coefficient macros, so its reset is synchronous
    always @(posedge clk) begin
        if (!rst_n)
            coef_wr_en_q <= 1'b0;
        else
            coef_wr_en_q <= coef_write_next;
    end

    // the row address drives macro pins and takes no reset
    always @(posedge clk) begin
        if (coef_address_load)
            coef_wr_addr_q <= input_data_q[7:0];
    end

    // payload staging, one gated word per payload position
    genvar word;
    generate
        for (word = 0; word < 11; word = word + 1) begin : staging
            wire       stage_clk;
            reg [29:0] value_q;

            xtc_cg u_cg (
                .clk     (clk),
                .en      (stage_write[word]),
                .test_en (scan_en),
                .gclk    (stage_clk)
            );

            always @(posedge stage_clk) begin
                value_q <= input_data_q;
            end

            assign stage_bus[30*word +: 30] = value_q;
        end
    endgenerate

    // ======================================================================
    // Configuration registers
    // ======================================================================

    wire lens_clk;
    wire taps_clk;

    xtc_cg u_cg_lens (
        .clk     (clk),
        .en      (apply_lens_q),
        .test_en (scan_en),
        .gclk    (lens_clk)
    );

    xtc_cg u_cg_taps (
        .clk     (clk),
        .en      (apply_taps_q),
        .test_en (scan_en),
        .gclk    (taps_clk)
    );

    // LENS payload: pitch, slant, offset
    always @(posedge lens_clk or negedge rst_n) begin
        if (!rst_n) begin
            lens_pitch_q  <= 24'd0;
            lens_slant_q  <= 24'd0;
            lens_offset_q <= 24'd0;
        end else begin
            lens_pitch_q  <= stage_bus[23:0];
            lens_slant_q  <= stage_bus[53:30];
            lens_offset_q <= stage_bus[83:60];
        end
    end

    always @(posedge taps_clk or negedge rst_n) begin
        if (!rst_n)
            tap_map_q <= TAP_MAP_RESET;
        else
            tap_map_q <= tap_map_staged;
    end

    // payload word t holds lane R in [29:20], lane G in [19:10], lane B in [9:0]
    genvar lane;
    genvar tap;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : lanes
            for (tap = 0; tap < 11; tap = tap + 1) begin : taps
                assign tap_map_staged[7*(11*lane + tap) +: 7]  = stage_bus[30*tap + 20 - 10*lane +: 7];
                assign coef_wr_data[10*(11*lane + tap) +: 10]  = stage_bus[30*tap + 20 - 10*lane +: 10];
            end
        end
    endgenerate

    // ======================================================================
    // Outputs
    // ======================================================================

    assign pix_in_ready   = ready_port_q;

    assign col_we         = col_we_q;
    assign col_row2       = input_data_q;
    assign col_emit       = col_emit_q;
    assign col_flags      = col_flags_q;
    assign col_index      = col_index_q;
    assign col_slot       = col_line_q[0];

    assign next_index     = next_column[1:0];
    assign next_slot      = next_line[0];
    assign next_mask_row1 = (next_line == 12'd0);
    assign next_mask_row0 = (next_line[11:1] == 11'd0);

    assign lens_pitch     = lens_pitch_q;
    assign lens_slant     = lens_slant_q;
    assign lens_offset    = lens_offset_q;
    assign tap_map        = tap_map_q;

    assign coef_wr_en     = coef_wr_en_q;
    assign coef_wr_addr   = coef_wr_addr_q;

endmodule
