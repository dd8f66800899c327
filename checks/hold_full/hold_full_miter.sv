// ===========================================================================
// hold_full_miter.sv : miter of the packet decoder's full-flag reset proof
// ===========================================================================

// Read by Yosys's read_slang in the proof of checks/hold_full/hold_full.tcl.
// u_golden is xtc_pktdec as it stands; u_copy is xtc_pktdec_copy, which the
// script makes from it with one edit (for the claim: hold_full_q without
// its reset). Both take the same inputs. The proof runs in sby with
// multiclock on: each step is a moment, clk and rst_n change freely
// between steps, and the asynchronous clears act as they change.
//
// Claim: at every moment at which rst_n is high, every output port of
// u_golden equals the same port of u_copy.
//
// Environment, as the specification states it (Reset, clocks and modes):
// - rst_n is asserted asynchronously, and each reset lasts at least 4
//   rising edges of clk before rst_n rises again; the first one starts at
//   power-up.
// - scan_en is 0: the func and capture modes. In shift mode the scan flops
//   take their chain, which the RTL does not model.
// - At power-up both copies hold the same values in the state that no
//   reset sets (the registers and clock-gate latches listed below), as
//   the same chip would; clk is low. Every register with a reset, the
//   flag hold_full_q among them, powers up free in each copy.

module hold_full_miter (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          pix_in_valid,
    input  [29:0]  pix_in_data,
    input          pix_in_sol,
    input          pix_in_pkt
);

    // ======================================================================
    // The two copies
    // ======================================================================

    // Every output port of xtc_pktdec, in order: 694 bits.
    localparam WIDTH = 1 + 1 + 30 + 1 + 3 + 10 + 1 + 2 + 1 + 1 + 1
                     + 24 + 24 + 24 + 231 + 1 + 8 + 330;

    wire [WIDTH-1:0] out_golden;
    wire [WIDTH-1:0] out_copy;

    xtc_pktdec u_golden (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .pix_in_valid (pix_in_valid), .pix_in_data (pix_in_data),
        .pix_in_sol (pix_in_sol), .pix_in_pkt (pix_in_pkt),
        .pix_in_ready   (out_golden[0]),
        .col_we         (out_golden[1]),
        .col_row2       (out_golden[31:2]),
        .col_emit       (out_golden[32]),
        .col_flags      (out_golden[35:33]),
        .col_index      (out_golden[45:36]),
        .col_slot       (out_golden[46]),
        .next_index     (out_golden[48:47]),
        .next_slot      (out_golden[49]),
        .next_mask_row1 (out_golden[50]),
        .next_mask_row0 (out_golden[51]),
        .lens_pitch     (out_golden[75:52]),
        .lens_slant     (out_golden[99:76]),
        .lens_offset    (out_golden[123:100]),
        .tap_map        (out_golden[354:124]),
        .coef_wr_en     (out_golden[355]),
        .coef_wr_addr   (out_golden[363:356]),
        .coef_wr_data   (out_golden[693:364])
    );

    xtc_pktdec_copy u_copy (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .pix_in_valid (pix_in_valid), .pix_in_data (pix_in_data),
        .pix_in_sol (pix_in_sol), .pix_in_pkt (pix_in_pkt),
        .pix_in_ready   (out_copy[0]),
        .col_we         (out_copy[1]),
        .col_row2       (out_copy[31:2]),
        .col_emit       (out_copy[32]),
        .col_flags      (out_copy[35:33]),
        .col_index      (out_copy[45:36]),
        .col_slot       (out_copy[46]),
        .next_index     (out_copy[48:47]),
        .next_slot      (out_copy[49]),
        .next_mask_row1 (out_copy[50]),
        .next_mask_row0 (out_copy[51]),
        .lens_pitch     (out_copy[75:52]),
        .lens_slant     (out_copy[99:76]),
        .lens_offset    (out_copy[123:100]),
        .tap_map        (out_copy[354:124]),
        .coef_wr_en     (out_copy[355]),
        .coef_wr_addr   (out_copy[363:356]),
        .coef_wr_data   (out_copy[693:364])
    );

    // ======================================================================
    // Environment
    // ======================================================================

    // first is 1 at the first moment only (power_up.v).
    wire first;
    power_up u_power_up (.first (first));

    // A reset is open from the moment rst_n falls until the first rising
    // edge of clk after it rises. low_edges counts the rising edges of clk
    // at which rst_n was low; it is cleared at an edge with rst_n high.
    reg       reset_open;
    reg [2:0] low_edges;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_open <= 1'b1;
        else
            reset_open <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst_n)
            low_edges <= 3'd0;
        else if (low_edges != 3'd4)
            low_edges <= low_edges + 3'd1;
    end

    // Power-up: clk low, a reset open with no edge yet, and the state that
    // no reset sets alike in both copies.
    always @(*) begin
        if (first) begin
            assume (!clk);
            assume (reset_open && low_edges == 3'd0);
            assume (u_golden.input_data_q   == u_copy.input_data_q);
            assume (u_golden.hold_data_q    == u_copy.hold_data_q);
            assume (u_golden.coef_wr_addr_q == u_copy.coef_wr_addr_q);
            assume (u_golden.stage_bus      == u_copy.stage_bus);
            assume (u_golden.u_cg_lens.u_icg.enable_latch == u_copy.u_cg_lens.u_icg.enable_latch);
            assume (u_golden.u_cg_taps.u_icg.enable_latch == u_copy.u_cg_taps.u_icg.enable_latch);
        end
    end

    // The eleven staging words' clock gates
    genvar word;
    generate
        for (word = 0; word < 11; word = word + 1) begin : staging
            always @(*) begin
                if (first)
                    assume (u_golden.staging[word].u_cg.u_icg.enable_latch
                         == u_copy.staging[word].u_cg.u_icg.enable_latch);
            end
        end
    endgenerate

    // Reset length: rst_n rises only after 4 edges of the open reset.
    always @(*) begin
        if (rst_n && reset_open)
            assume (low_edges == 3'd4);
    end

    // Mode: func or capture.
    always @(*) begin
        assume (!scan_en);
    end

    // ======================================================================
    // Claim
    // ======================================================================

    always @(*) begin
        if (rst_n)
            claim: assert (out_golden == out_copy);
    end

    // Reach: the copy powers up with the flag set, and later starts a
    // column out of reset. The cover run shows that the proof's runs
    // include this case.
    reg full_at_power_up;

    always @(posedge clk) begin
        full_at_power_up <= full_at_power_up;
    end

    always @(*) begin
        if (first)
            assume (full_at_power_up == u_copy.hold_full_q);
        reach: cover (rst_n && full_at_power_up && u_copy.col_we_q);
    end

    // ======================================================================
    // Relation between the copies
    // ======================================================================

`ifdef RELATION

    // The claim alone is not inductive: a state that no run reaches can
    // hold unlike values in registers that show only later. These lines
    // state how every register of one copy relates to its namesake in the
    // other. Each is an assertion, proved with the claim, so none is
    // taken on trust; a register that the RTL adds and that is not listed
    // here leaves the proof open, which fails the check.
    //
    // - hold_full_q: the golden clears it as rst_n falls; the copy clears
    //   it at the first edge of the reset, where the state is idle and
    //   the hold register is released. Out of reset they are equal.
    // - input_data_q: that release loads the held word at the first edge
    //   of the reset in the copy alone; the second edge loads 0 in both.
    // - col_emit_q and coef_wr_en_q: reset at an edge, so they power up
    //   free in each copy and are equal from the first edge on.
    // - every other register and clock-gate latch: equal at every moment.
    reg seen_edge;

    always @(posedge clk) begin
        seen_edge <= 1'b1;
    end

    always @(*) begin
        if (first)
            assume (!seen_edge);
    end

    always @(*) begin
        // the environment's own counters
        if (!reset_open)
            assert (low_edges == 3'd0);
        if (!rst_n)
            assert (reset_open);
        if (!seen_edge)
            assert (reset_open && low_edges == 3'd0);

        if (rst_n)
            assert (u_golden.hold_full_q == u_copy.hold_full_q);
        if (reset_open && low_edges != 3'd0)
            assert (!u_golden.hold_full_q && !u_copy.hold_full_q);
        if (rst_n || low_edges != 3'd1)
            assert (u_golden.input_data_q == u_copy.input_data_q);
        if (seen_edge) begin
            assert (u_golden.col_emit_q   == u_copy.col_emit_q);
            assert (u_golden.coef_wr_en_q == u_copy.coef_wr_en_q);
        end

        assert (u_golden.ready_q           == u_copy.ready_q);
        assert (u_golden.ready_port_q      == u_copy.ready_port_q);
        assert (u_golden.input_valid_q     == u_copy.input_valid_q);
        assert (u_golden.input_replay_q    == u_copy.input_replay_q);
        assert (u_golden.input_sol_q       == u_copy.input_sol_q);
        assert (u_golden.input_pkt_q       == u_copy.input_pkt_q);
        assert (u_golden.col_we_q          == u_copy.col_we_q);
        assert (u_golden.col_flags_q       == u_copy.col_flags_q);
        assert (u_golden.col_index_q       == u_copy.col_index_q);
        assert (u_golden.col_after_q       == u_copy.col_after_q);
        assert (u_golden.col_last_q        == u_copy.col_last_q);
        assert (u_golden.col_before_last_q == u_copy.col_before_last_q);
        assert (u_golden.col_line_q        == u_copy.col_line_q);
        assert (u_golden.state_q           == u_copy.state_q);
        assert (u_golden.line_q            == u_copy.line_q);
        assert (u_golden.column_q          == u_copy.column_q);
        assert (u_golden.column_done_q     == u_copy.column_done_q);
        assert (u_golden.column_last_q     == u_copy.column_last_q);
        assert (u_golden.last_q            == u_copy.last_q);
        assert (u_golden.lines_left_q      == u_copy.lines_left_q);
        assert (u_golden.height_q          == u_copy.height_q);
        assert (u_golden.timer_q           == u_copy.timer_q);
        assert (u_golden.hold_sol_q        == u_copy.hold_sol_q);
        assert (u_golden.hold_pkt_q        == u_copy.hold_pkt_q);
        assert (u_golden.hold_data_q       == u_copy.hold_data_q);
        assert (u_golden.packet_active_q   == u_copy.packet_active_q);
        assert (u_golden.packet_type_q     == u_copy.packet_type_q);
        assert (u_golden.payload_index_q   == u_copy.payload_index_q);
        assert (u_golden.apply_lens_q      == u_copy.apply_lens_q);
        assert (u_golden.apply_taps_q      == u_copy.apply_taps_q);
        assert (u_golden.coef_wr_addr_q    == u_copy.coef_wr_addr_q);
        assert (u_golden.lens_pitch_q      == u_copy.lens_pitch_q);
        assert (u_golden.lens_slant_q      == u_copy.lens_slant_q);
        assert (u_golden.lens_offset_q     == u_copy.lens_offset_q);
        assert (u_golden.tap_map_q         == u_copy.tap_map_q);
        assert (u_golden.stage_bus         == u_copy.stage_bus);
        assert (u_golden.u_cg_lens.u_icg.enable_latch == u_copy.u_cg_lens.u_icg.enable_latch);
        assert (u_golden.u_cg_taps.u_icg.enable_latch == u_copy.u_cg_taps.u_icg.enable_latch);
    end

    generate
        for (word = 0; word < 11; word = word + 1) begin : staging_relation
            always @(*) begin
                assert (u_golden.staging[word].u_cg.u_icg.enable_latch
                     == u_copy.staging[word].u_cg.u_icg.enable_latch);
            end
        end
    endgenerate
`endif

endmodule
