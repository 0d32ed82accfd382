# Hand-off views of the routed block for one corner
# Each corner is written in a session of its own. With both corners loaded, the fast model took the slow
# clock-to-output, which would hide hold misses at the chip's top.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Constraints without the driving cells, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name tklink_$corner $out/tklink_$corner.lib

# Corner-free views, written once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tklink.lef
    write_verilog $out/tklink.v
    write_sdc -no_timestamp $out/tklink_func.sdc
}
