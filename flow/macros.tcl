# SRAM and register file placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

set srams {}
set register_files {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend srams [$inst getName]
    } elseif {$master eq $::env(QUEUE_MACRO)} {
        lappend register_files [$inst getName]
    }
}
if {[llength $srams] != 8 || [llength $register_files] != 1} {
    error "expected 8 fakeram_256x128 and 1 $::env(QUEUE_MACRO), found [llength $srams] and [llength $register_files]"
}

# Banks
# Names sort by bank, then by buffer. Banks 0 and 1 stand on the west flank and 2 and 3 on the east, flush
# with the outer edge of the core and with its north edge. Each bank's buffer 0 is mirrored (MY) so that its
# pin edge faces buffer 1 (R0) across the pin channel, and the two banks of a flank stand back to back.
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set channel 8.0
set flank_width [expr {4 * $sram_width + 2 * $channel}]
set sram_y [expr {$core_uy - $sram_height}]
set flank_x [list $core_lx [expr {$core_ux - $flank_width}]]

set index 0
foreach name [lsort -dictionary $srams] {
    set bank [expr {$index / 2}]
    set buffer [expr {$index % 2}]
    set x [expr {[lindex $flank_x [expr {$bank / 2}]] + ($bank % 2) * (2 * $sram_width + $channel)}]
    if {$buffer == 0} {
        set orient MY
    } else {
        set orient R0
        set x [expr {$x + $sram_width + $channel}]
    }
    puts "Macros: bank $bank buffer $buffer is $name, $orient at ([format %.3f $x], [format %.3f $sram_y])"
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
    incr index
}

# Track queue
# North-centre, above the keep-out and between the two flanks.
set name [lindex $register_files 0]
set register_file [[ord::get_db] findMaster $::env(QUEUE_MACRO)]
set x [expr {($die_width - [ord::dbu_to_microns [$register_file getWidth]]) / 2.0}]
set y [expr {$core_uy - [ord::dbu_to_microns [$register_file getHeight]]}]
puts "Macros: track queue is $name, R0 at ([format %.3f $x], [format %.3f $y])"
place_macro -macro_name $name -location [list $x $y] -orientation R0

# The 128x64's M4 rails start 24 nm from its pins, so the landing pad of a via dropped onto a pin from M3 or
# M5 touches a rail. Where QUEUE_PIN_COLUMN is set, M3 and M5 are kept off the pin column, that far into the
# macro and 0.1 um outside it, so that every pin is reached along M4.
if {[info exists ::env(QUEUE_PIN_COLUMN)] && $::env(QUEUE_PIN_COLUMN) ne ""} {
    set box [[$block findInst $name] getBBox]
    foreach layer {M3 M5} {
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
            [expr {[$box xMin] - [ord::microns_to_dbu 0.1]}] [$box yMin] \
            [expr {[$box xMin] + [ord::microns_to_dbu $::env(QUEUE_PIN_COLUMN)]}] [$box yMax]
    }
    puts "Macros: M3 and M5 kept off the track queue's pin column, $::env(QUEUE_PIN_COLUMN) um wide"
}

# A die too small for the flanks would push the inner SRAMs into the keep-out.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
        set keepout [$obstruction getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        error "[$inst getName] overlaps the keep-out; the die is too narrow for the SRAM flanks"
    }
}

# Halos
# Each macro gets a placement blockage over the margins in which tapcell.tcl keeps no rows (4 um at the
# sides, 2 um above and below). Without it the global placer puts drivers into the pin channels, and
# legalization then moves them by up to the channel's length.
set halo_x [ord::microns_to_dbu 4.0]
set halo_y [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}
