// ===========================================================================
// xtc_phase.v : lens phase of each output pixel
// ===========================================================================

module xtc_phase (
    input         clk,
    input         rst_n,

    input         col_we,
    input  [9:0]  col_index,
    input         col_top,

    input  [23:0] lens_pitch,
    input  [23:0] lens_slant,
    input  [23:0] lens_offset,

    output [7:0]  coef_rd_addr
);

    // input column of output column 0
    localparam [9:0] FIRST_EMIT = 10'd13;

    reg  [23:0] line_phase_q;
    reg  [23:0] column_phase_q;
    reg  [7:0]  address_q;

    // column 0 of input line y+1 opens output line y
    wire        line_start  = col_we && (col_index == 10'd0);
    wire        column_step = col_we && (col_index >= FIRST_EMIT);

    // offset + y * slant
    wire [23:0] line_phase_next = !line_start ? line_phase_q
                                : col_top     ? lens_offset
                                :               line_phase_q + lens_slant;

    // offset + x * pitch + y * slant for the next column to enter
    wire [23:0] column_phase_step = column_step ? column_phase_q + lens_pitch : column_phase_q;
    wire [23:0] column_phase_next = line_start  ? line_phase_next : column_phase_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_phase_q   <= 24'd0;
            column_phase_q <= 24'd0;
        end else begin
            line_phase_q   <= line_phase_next;
            column_phase_q <= column_phase_next;
        end
    end

    // The columns after a line start emit nothing until column 13, so the
    // address skips the line step and the slant adder stays off its path.
    // It drives macro pins and takes no reset.
    always @(posedge clk) begin
        address_q <= column_phase_step[23:16];
    end

    assign coef_rd_addr = address_q;

endmodule
