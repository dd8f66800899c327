// ===========================================================================
// xtc_winrf.v : window register file with 33 read ports
// ===========================================================================

module xtc_winrf #(
    parameter TAPS = 11
) (
    input                      clk,
    // the checks read rst_n synchronously
    /* verilator lint_off SYNCASYNCNET */
    input                      rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input                      scan_en,
    input                      col_we,
    input      [89:0]          col_data,
    input                      col_emit,
    input      [2:0]           col_flags,
    // entries of taps at or above TAPS are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input      [230:0]         tap_map,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                 s2_valid,
    output reg [2:0]           s2_flags,
    output     [3*TAPS*10-1:0] s2_opnd
);

    localparam PORTS  = 3*TAPS;
    localparam HALVES = (TAPS > 6) ? 2 : 1;

    // ======================================================================
    // Select decode
    // ======================================================================

    // Window position p = 36s + 12r + k becomes {subpixel, row, physical
    // column}. Band p / 12 is 3s + r. Positions 108 to 127 fall in bands 9
    // and 10 and give subpixel 3, which reads 0. With p = 4q + p[1:0],
    // p / 12 = q / 3 and p mod 12 = 4 (q mod 3) + p[1:0], which keeps the
    // division to five bits.
    function [7:0] decode_select;
        input [6:0] position;
        input [3:0] rotation;
        // quotient and remainder by 3 of a 5-bit value fit in 4 and 2 bits
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [4:0] band;
        reg   [4:0] third;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [3:0] logical;
        reg   [4:0] physical;
        reg   [3:0] plane;
        begin
            band     = position[6:2] / 5'd3;
            third    = position[6:2] % 5'd3;
            logical  = {third[1:0], position[1:0]};
            physical = {1'b0, logical} + {1'b0, rotation};
            if (physical > 5'd11)
                physical = physical - 5'd12;

            case (band[3:0])
                4'd0:    plane = {2'd0, 2'd0};
                4'd1:    plane = {2'd0, 2'd1};
                4'd2:    plane = {2'd0, 2'd2};
                4'd3:    plane = {2'd1, 2'd0};
                4'd4:    plane = {2'd1, 2'd1};
                4'd5:    plane = {2'd1, 2'd2};
                4'd6:    plane = {2'd2, 2'd0};
                4'd7:    plane = {2'd2, 2'd1};
                4'd8:    plane = {2'd2, 2'd2};
                default: plane = {2'd3, 2'd0};
            endcase

            decode_select = {plane, physical[3:0]};
        end
    endfunction

    // ======================================================================
    // Read tree
    // ======================================================================

    // one group: 12 columns, column k at [10k +: 10]
    function [9:0] pick_column;
        input [119:0] columns;
        input [3:0]   column;
        reg   [39:0]  quad;
        begin
            case (column[3:2])
                2'd0:    quad = columns[39:0];
                2'd1:    quad = columns[79:40];
                default: quad = columns[119:80];
            endcase

            case (column[1:0])
                2'd0:    pick_column = quad[9:0];
                2'd1:    pick_column = quad[19:10];
                2'd2:    pick_column = quad[29:20];
                default: pick_column = quad[39:30];
            endcase
        end
    endfunction

    // all nine groups, group 3s + r at [120(3s + r) +: 120]
    function [9:0] read_port;
        input [1079:0] grouped;
        input [7:0]    select;
        reg   [89:0]   by_group;
        reg   [29:0]   plane;
        integer        group;
        begin
            for (group = 0; group < 9; group = group + 1)
                by_group[10*group +: 10] = pick_column(grouped[120*group +: 120], select[3:0]);

            case (select[7:6])
                2'd0:    plane = by_group[29:0];
                2'd1:    plane = by_group[59:30];
                2'd2:    plane = by_group[89:60];
                default: plane = 30'd0;
            endcase

            case (select[5:4])
                2'd0:    read_port = plane[9:0];
                2'd1:    read_port = plane[19:10];
                default: read_port = plane[29:20];
            endcase
        end
    endfunction

    // ======================================================================
    // Write pointer
    // ======================================================================

    // Logical column k sits in physical column (k + rotation) mod 12.
    // rotation is one past the column that the next strobe writes, so it
    // is the oldest column once that strobe has landed.
    reg  [3:0] rotation;
    wire [3:0] rotation_next = (rotation == 4'd11) ? 4'd0 : rotation + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rotation <= 4'd1;
        else if (col_we)
            rotation <= rotation_next;
    end

    // ======================================================================
    // Window columns
    // ======================================================================

    wire [1079:0] window;
    wire [1079:0] grouped;

    genvar column;
    genvar group;

    generate
        for (column = 0; column < 12; column = column + 1) begin : g_column
            localparam [3:0] AFTER = (column + 1) % 12;

            wire       column_clock;
            reg [89:0] column_q;

            xtc_cg u_cg (
                .clk     (clk),
                .en      (col_we & (rotation == AFTER)),
                .test_en (scan_en),
                .gclk    (column_clock)
            );

            always @(posedge column_clock)
                column_q <= col_data;

            assign window[90*column +: 90] = column_q;
        end

        // regroup by subpixel and row
        for (group = 0; group < 9; group = group + 1) begin : g_group
            for (column = 0; column < 12; column = column + 1) begin : g_member
                assign grouped[120*group + 10*column +: 10] = window[90*column + 30*(group % 3) + 10*(2 - group/3) +: 10];
            end
        end
    endgenerate

    // ======================================================================
    // Stage valid and flags
    // ======================================================================

    reg       s1_valid;
    reg [2:0] s1_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_flags <= 3'd0;
            s2_valid <= 1'b0;
            s2_flags <= 3'd0;
        end else begin
            s1_valid <= col_emit;
            s1_flags <= col_emit ? col_flags : 3'd0;
            s2_valid <= s1_valid;
            s2_flags <= s1_flags;
        end
    end

    // ======================================================================
    // Read ports
    // ======================================================================

    // Selects are registered at the S1 edge and read the window after that
    // edge's column write. Every window bit feeds the first level of all 33
    // ports, a fan-out of 33, and the ports are bit-sliced, so bit b of
    // every port reads only bit b of the window.
    wire                select_clock;
    wire [3*HALVES-1:0] operand_clock;

    genvar lane;
    genvar half;
    genvar port;

    xtc_cg u_cg_select (
        .clk     (clk),
        .en      (col_emit),
        .test_en (scan_en),
        .gclk    (select_clock)
    );

    generate
        // operand gates, one for each coefficient macro's taps
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            for (half = 0; half < HALVES; half = half + 1) begin : g_half
                xtc_cg u_cg_operand (
                    .clk     (clk),
                    .en      (s1_valid),
                    .test_en (scan_en),
                    .gclk    (operand_clock[HALVES*lane + half])
                );
            end
        end

        for (port = 0; port < PORTS; port = port + 1) begin : g_port
            localparam LANE  = port / TAPS;
            localparam TAP   = port % TAPS;
            localparam ENTRY = 11*LANE + TAP;
            localparam GATE  = HALVES*LANE + ((TAP < 6) ? 0 : 1);

            reg [7:0] select;
            reg [9:0] operand;

            always @(posedge select_clock)
                select <= decode_select(tap_map[7*ENTRY +: 7], rotation);

            always @(posedge operand_clock[GATE])
                operand <= read_port(grouped, select);

            assign s2_opnd[10*port +: 10] = operand;
        end
    endgenerate

    // ======================================================================
    // Checks
    // ======================================================================

`ifndef SYNTHESIS
    emit_with_write: assert property (@(posedge clk) disable iff (!rst_n) col_emit |-> col_we);
`endif

endmodule
