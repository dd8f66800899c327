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
#
# Metal5 straps (2.0 um, a pair each 98.28 um) tie the TopMetal1 straps
# into a mesh over the rows. They take 4% of the Metal5 tracks. Each lies
# midway between two Metal1 rails, 0.67 um clear of both, so that the
# rails' via stacks to TopMetal1 pass beside it (a strap over a rail
# blocks that rail's stacks). The pitch is 26 rows and VDD to VSS 13.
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
set mesh_strap_width    2.0
set mesh_strap_pitch    98.28
set mesh_strap_spacing  47.14
set mesh_strap_offset   35.91
set macro_strap_width   2.0
set macro_strap_pitch   29.4
set macro_strap_offset  3.0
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
add_pdn_stripe -grid core -layer Metal5 -width $mesh_strap_width -pitch $mesh_strap_pitch \
    -spacing $mesh_strap_spacing -offset $mesh_strap_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
