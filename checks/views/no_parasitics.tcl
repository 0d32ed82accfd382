# Timing model written from the routed database without its parasitics, as a fault for the read-back

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] $::env(VIEW_MODEL)
