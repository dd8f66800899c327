# ===========================================================================
# reset_registers.tcl : registers with a reset, as JSON, by Yosys
# ===========================================================================

# Run by yosys -c. REGISTERS_RTL lists the RTL files and REGISTERS_JSON
# names the output. The kit's cells in the RTL are read as black boxes.
# Each command goes through "yosys", since Yosys's proc would replace
# Tcl's own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells and RTL
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang -DSYNTHESIS {*}$::env(REGISTERS_RTL) --top xtc

# Registers
# Synchronous resets become reset pins of their own only after opt_dff.
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean
yosys opt_dff -nodffe
yosys opt_clean

# Selection
# The registers with a reset pin, the logic up to three cells before that
# pin, and every named wire, for the register names.
yosys select -set registers t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce \
    t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe
yosys select -set resets @registers %ci3:+\[ARST,SRST,A,B\]
yosys select @registers @resets %u w:* w:\$* %d %u
yosys write_json -selected $::env(REGISTERS_JSON)
