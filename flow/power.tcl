# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Row rails on M1 and M2, M5 and M6 straps at the platform's pitch, and an M8/M9 mesh whose M9 straps
# are the block's supply pins. M6 and M8 both run east-west, so the mesh is reached from the M5 straps.
# The keep-out's and the corridor's obstructions cut every strap but M9 there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 strap lies in a gap between M6 pairs (pitch four M6 periods, its partner two periods on), so
# that the M6 pads of the M5-M8 stacks never touch an M6 strap of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches
# The default via arrays above M6 break the deck's cut spacing, so the stacks to M8 and the M8-M9 vias
# get wider cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAMs' supply pins are M4 rails across their whole width, so M5 straps over each macro reach them
# and join the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
