// ===========================================================================
// xtc_rst.v : reset synchronizer with test bypass
// ===========================================================================

module xtc_rst (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_sync_n
);

    reg [1:0] sync_q;

    // asynchronous assertion, release after two clocks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sync_q <= 2'b00;
        else
            sync_q <= {sync_q[0], 1'b1};
    end

    // The tester drives reset directly in test mode, so the synchronizer is
    // bypassed and every reset flop stays controllable.
    assign rst_sync_n = test_mode ? rst_n : sync_q[1];

endmodule
