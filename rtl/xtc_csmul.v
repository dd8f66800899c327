// ===========================================================================
// xtc_csmul.v : pixel by coefficient product in carry-save form
// ===========================================================================

module xtc_csmul (
    input  [9:0]  pixel,
    input  [9:0]  coef,
    output [19:0] sum,
    output [19:0] carry
);

    // The coefficient is signed. Its sign row -coef[9]*pixel*2^9 is added as
    // the complemented row ~(coef[9]*pixel)*2^9, which leaves
    // sum + carry = pixel*coef + 2^19 - 2^9. The lane adds the constant back.
    // Every row is non-negative and their total is below 2^20, so no carry
    // leaves bit 19.
    wire [9:0]   sign_row = ~(pixel & {10{coef[9]}});
    wire [199:0] rows;

    genvar bit_index;

    generate
        // partial products
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_row
            wire [19:0] row = {10'd0, pixel & {10{coef[bit_index]}}};

            assign rows[20*bit_index +: 20] = row << bit_index;
        end
    endgenerate

    assign rows[199:180] = {1'b0, sign_row, 9'd0};

    xtc_csa_tree #(
        .ROWS  (10),
        .WIDTH (20)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
