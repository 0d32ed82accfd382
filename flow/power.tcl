# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. The keep-out's and the corridor's obstructions cut every
# strap but M9 there.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# M6 and M8 both run east-west, so M7 straps join them. Via stacks from M5 to M8 are not used, since
# their M6 pads are as tall as the M8 strap and break M6's 640 nm width limit. The M7 straps also carry
# the SRAMs' current up from the M6 straps that cross the macros, which before had to run along M6 to
# the few M5 straps outside them. At 0.288 um, one strap of each net every 10.8 um takes about 8% of the
# M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0

# Upper mesh
# One M8 and one M9 strap of each net every 10.8 um, so that every point lies within 5.4 um of an M9
# strap of each net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.5

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the V6 and V7 cuts stand 0.08 um
# apart and the V8 cuts 0.114 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAMs' supply pins are M4 rails across their whole width, so M5 straps over each macro reach them
# and join the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list fakeram_256x128 $::env(QUEUE_MACRO)] -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
