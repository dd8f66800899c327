// ===========================================================================
// xtc_csa_tree.v : carry-save reduction of rows to two
// ===========================================================================

module xtc_csa_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 24
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    // Each level turns every three rows into two with full adders and passes
    // the one or two rows left over to the next level. Sum plus carry equals
    // the sum of the rows modulo 2^WIDTH.
    localparam GROUPS    = ROWS / 3;
    localparam LEFT      = ROWS % 3;
    localparam NEXT_ROWS = 2*GROUPS + LEFT;

    genvar group;

    generate
        if (ROWS == 1) begin : g_one
            assign sum   = rows;
            assign carry = {WIDTH{1'b0}};
        end else if (ROWS == 2) begin : g_two
            assign sum   = rows[WIDTH-1:0];
            assign carry = rows[2*WIDTH-1:WIDTH];
        end else begin : g_level
            wire [NEXT_ROWS*WIDTH-1:0] next_rows;

            // full adders
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = rows[(3*group)*WIDTH   +: WIDTH];
                wire [WIDTH-1:0] b = rows[(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = rows[(3*group+2)*WIDTH +: WIDTH];

                assign next_rows[(2*group)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                                                              | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                                              | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            // rows left over
            if (LEFT > 0) begin : g_left
                assign next_rows[NEXT_ROWS*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
            end

            xtc_csa_tree #(
                .ROWS  (NEXT_ROWS),
                .WIDTH (WIDTH)
            ) u_next (
                .rows  (next_rows),
                .sum   (sum),
                .carry (carry)
            );
        end
    endgenerate

endmodule
