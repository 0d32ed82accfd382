# Synthesis of tklink for the slow corner, driven by tools.mk

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the standard cells come first and the macros last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# Cells
# Only flip-flops with a scan twin are allowed, because the layout swaps DFFHQN for SDFH after the
# floorplan. DFFHQx4 has Q where every scan flop has QN, and the asynchronous and falling-edge flops
# and the latches have no twin at all. Scan flops and clock gates come only from the RTL and the layout.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# Every register of the RTL stays under its own name and polarity, including constant and duplicate
# ones, so that the register-level sign-off checks can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Units are kept as groups of cells so that the flat netlist names each cell after its instance path.
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# Instantiated gates stay as written, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
