# ===========================================================================
# pdn.tcl : power grid of xtc
# ===========================================================================

# Supply nets
# VDDARRAY! is the SRAM array supply, on VDD like the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid figures
# The block draws about 200 mW at 1.2 V, 170 mA on each rail: twelve SRAMs
# at up to 8 mW each (49.6 pJ a read at 162 MHz in the kit's typical view)
# and about 100 mW of cells. The limit is 3% per rail, 36 mV.
#
# TopMetal1 carries the current down from the chip's TopMetal2 grid, which
# feeds it where the two cross. A 4.0 um strap has 5.3 mohm/um. With a pair
# each 100.8 um, a strap takes 0.36 mA per 100 um of height at the average
# density, and drops 7.5 mV over the full 1.78 mm if it is fed only at its
# ends; every TopMetal2 crossing on the way cuts that by the square of the
# shorter span. The 4.0 um leave room for the chip's TopVia2 arrays.
#
# Metal1 rails (the cells' own 0.44 um) reach TopMetal1 by a via stack at
# every crossing. A rail drops under 0.1 mV over half the strap pitch.
# Each stack has at most stack_columns cuts across the strap: a stack as
# wide as the 4 um strap (10 to 12 cuts) blocked most of a gcell's Metal2
# and Metal4 tracks under every strap, and at the 56% outline the global
# route's only overflow at the 5% derate (76 gcell edges, one track each)
# lay in those columns beside the line buffer (run R13d). The cuts carry
# the current: Via1 to Via4 allow 0.4 mA a cut and TopVia1 1.4 mA (the
# technology LEF's DCCURRENTDENSITY, read in mA per cut as the kit's
# process specification gives it, section 2.15). The cells draw some
# 46 mA a rail through about 2,600 stacks a net, 18 uA a stack on
# average. The worst stack of the released layout carries 0.1 mA, a
# quarter of one cut's limit on four cuts (own via current check, run
# record R14; floorplan document, section 3).

# No Metal5 mesh runs over the rows. At the 56% outline the global
# route's last overflow at the 5% derate lay in gcell rows under such a
# mesh's straps, where a 2 um strap takes five of a gcell's seventeen
# Metal5 tracks (runs R13j to R13m, run record R13); without it the layout
# of run R13o routed clean (run record R14). The TopMetal1 straps reach
# every rail by their own stacks and are fed from the chip's grid where
# its TopMetal2 straps cross them.
#
# Over each SRAM, Metal5 straps (2.0 um, a pair each 29.4 um, four pairs on
# the 118.78 um macro) cross all its Metal4 supply pins, 64 to 68 a net, and
# join the TopMetal1 straps above. A macro's 7 mA then spreads over some 270
# Via4 arrays a net, and a strap between two TopMetal1 crossings carries
# under 0.2 mA.
set rail_width          0.44
set top_strap_width     4.0
set top_strap_pitch     100.8
set top_strap_offset    20.0
set macro_strap_width   2.0
set macro_strap_pitch   29.4
set macro_strap_offset  3.0
set stack_columns       4
set ring_width          5.0
set ring_spacing        2.0
set ring_offset         2.0

# Core grid
# Supply pins on TopMetal1, where the chip's grid lands. The ring runs in
# the core margin on Metal5 (north and south) and TopMetal1 (east and
# west). Nothing goes on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
