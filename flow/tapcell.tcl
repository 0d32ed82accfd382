# Taps and end caps

# Rows stay 4 um clear of the macros' sides, so the 8 um pin channels keep no row at all, and row pieces
# under 14 um are dropped, since they would get no tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 4 \
    -halo_width_y 2 \
    -row_min_width 14
