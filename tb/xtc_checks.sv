// ===========================================================================
// xtc_checks.sv : bench assertions on the shared macros, bound into xtc
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Line buffer: read before write (interface, section 3, row C1)
// ===========================================================================

// The checker sees the macro pins as the macros sample them. A request made
// in one clock reaches the pins at the next edge and the macro at the edge
// after it, so the checker keeps the pass of each request for one clock.
// A pass is the run of columns from one column 0 to the next. The reads of
// words 0 and 1 after columns 972 and 974 serve the next pass.
module xtc_linebuf_check (
  input       clk,
  input       rst_n,
  input       col_we,
  input [9:0] col_index,
  input [3:0] men,
  input [3:0] wen,
  input [3:0] ren,
  input [7:0] address0,
  input [7:0] address1,
  input [7:0] address2,
  input [7:0] address3
);

  localparam int LAST_READ_AHEAD = 972;
  localparam int SLOT_WORDS      = 512;

  bit        started = 1'b0;
  int        pass_count;
  int        pass_now;
  int        read_pass_q;
  int        write_pass_q;
  bit        read_seen [2][SLOT_WORDS];
  int        read_pass [2][SLOT_WORDS];
  logic [7:0] address [4];
  int        slot;
  int        word;

  assign address[0] = address0;
  assign address[1] = address1;
  assign address[2] = address2;
  assign address[3] = address3;

  always @(posedge clk) begin
    // Accesses that the macros make at this edge. Bank b holds slot b / 2,
    // words of parity b mod 2.
    if (started) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (men[bank]) begin
          slot = bank / 2;
          word = 2 * int'(address[bank]) + bank % 2;
          c1_one_access: assert (!(wen[bank] && ren[bank]))
            else $error("C1: line-buffer macro u_lb%0d is read and written at one edge (address %0d)",
                        bank, address[bank]);
          if (ren[bank]) begin
            read_seen[slot][word] = 1'b1;
            read_pass[slot][word] = read_pass_q;
          end else if (wen[bank] && read_seen[slot][word]) begin
            c1_read_first: assert (read_pass[slot][word] == write_pass_q)
              else $error("C1: word %0d of line slot %0d is written in pass %0d before its read for that pass (last read served pass %0d)",
                          word, slot, write_pass_q, read_pass[slot][word]);
          end
        end
      end
    end

    // A reset ends the pass. Words 0 and 1 of the first pass after it have
    // no read, so no record from before the reset is kept.
    if (!rst_n) begin
      started = 1'b1;
      for (int index = 0; index < SLOT_WORDS; index++) begin
        read_seen[0][index] = 1'b0;
        read_seen[1][index] = 1'b0;
      end
    end

    // Requests of the clock that ends at this edge
    pass_now     = pass_count + ((col_we && col_index == 10'd0) ? 1 : 0);
    read_pass_q  <= pass_now + ((int'(col_index) >= LAST_READ_AHEAD) ? 1 : 0);
    write_pass_q <= pass_now;
    pass_count   <= pass_now;
  end

endmodule

// ===========================================================================
// Coefficient store: no COEF write on a read edge (row C4)
// ===========================================================================

// coef_rd_en and coef_wr_en in one clock mean a read and a write at the
// edge that ends it. Both are flops with a synchronous reset, so the check
// runs at every edge once reset has been seen, the first edge of a reset
// included.
module xtc_mac_check (
  input clk,
  input rst_n,
  input coef_rd_en,
  input coef_wr_en
);

  bit started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      c4_no_meet: assert (!(coef_rd_en && coef_wr_en))
        else $error("C4: a COEF row write and a coefficient read meet at one edge");
    end
    if (!rst_n)
      started = 1'b1;
  end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

// The checkers attach to the RTL modules by name. A netlist has no such
// modules, so gate-level runs go without them.
bind xtc_linebuf xtc_linebuf_check u_c1_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .col_we    (col_we),
  .col_index (col_index),
  .men       (men_q),
  .wen       (wen_q),
  .ren       (ren_q),
  .address0  (address_q[0]),
  .address1  (address_q[1]),
  .address2  (address_q[2]),
  .address3  (address_q[3])
);

bind xtc_mac xtc_mac_check u_c4_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .coef_rd_en (coef_rd_en),
  .coef_wr_en (coef_wr_en)
);
