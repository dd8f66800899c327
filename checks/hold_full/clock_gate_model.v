// ===========================================================================
// clock_gate_model.v : the kit's integrated clock gate for the formal proof
// ===========================================================================

// Read in the proof of checks/hold_full/hold_full.tcl in place of the
// kit's cell, which the formal tools cannot read. It follows the cell's
// Liberty statetable (latch_posedge_precontrol): the latch is open while
// CLK is low and takes GATE or SCE; GCLK is CLK and the latch.

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
