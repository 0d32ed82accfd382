# Pin sides

set block [ord::get_db_block]

# The keep-out and the corridor are found as the floorplan left them: the keep-out is the only M8
# obstruction, and the corridor the M5 obstruction that reaches the south edge.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M8"} {
        set keepout $box
    } elseif {$layer eq "M5" && [$box yMin] == 0} {
        set corridor $box
    }
}

# A product that must drop into another's place takes that layout's pin places (PIN_PLACES), and the IO
# placer then leaves them as they are.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    source $::env(PIN_PLACES)
} else {
    # West and east pins run from 5 um above the south corners to 2 um below the SRAMs, which stand flush
    # with the north edge of the core.
    set sram_bottom [ord::dbu_to_microns [[$block getDieArea] dy]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
        }
    }
    set side_top [expr {$sram_bottom - 2.0}]

    # Track and cluster streams
    set_io_pin_constraint -pin_names {trk_valid trk_data* clu_valid clu_data*} \
        -region left:5-[format %.3f $side_top]

    # Link records
    set_io_pin_constraint -pin_names {lnk_valid lnk_data*} -region right:5-[format %.3f $side_top]

    # Clock, reset, enable and scan
    # These sit on the south edge under the keep-out, split by the corridor: the inputs west of it and the
    # scan outputs east of it.
    set west_lo [ord::dbu_to_microns [$keepout xMin]]
    set west_hi [expr {[ord::dbu_to_microns [$corridor xMin]] - 1.0}]
    set east_lo [expr {[ord::dbu_to_microns [$corridor xMax]] + 1.0}]
    set east_hi [ord::dbu_to_microns [$keepout xMax]]
    set_io_pin_constraint -pin_names {core_clk rst_n adv_en scan_en scan_in*} \
        -region bottom:[format %.3f $west_lo]-[format %.3f $west_hi]
    set_io_pin_constraint -pin_names {scan_out*} \
        -region bottom:[format %.3f $east_lo]-[format %.3f $east_hi]
}
