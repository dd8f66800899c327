// ===========================================================================
// power_up.v : the first moment of a formal run
// ===========================================================================

// Read by Yosys's read_verilog -formal, whose $initstate is 1 at the first
// step of a proof and 0 after it. The miter reads it through this module,
// since read_slang has no such function.

module power_up (
    output first
);

    assign first = $initstate;

endmodule
