# Die and core, and the utilization that the netlist gives them

set block [ord::get_db_block]
set db [ord::get_db]

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Each DFFHQN becomes its SDFH twin right after the floorplan, so the core is sized for the twin.
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
    }
    set scan_area [expr {$scan_area + $area}]
}

lassign $::env(OUTLINE) die_width die_height

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin [expr {4 * $row_height}]

set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts "Outline: standard cells [format %.1f $cell_area] um2 in the netlist, [format %.1f $scan_area] um2 after the scan swap"
puts "Outline: macros [format %.1f $macro_area] um2"
puts "Outline: die [format %.3f $die_width] x [format %.3f $die_height] um (ratio [format %.3f [expr {$die_width / $die_height}]])"
puts "Outline: core [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f $core_area] um2,\
    utilization [format %.2f [expr {100.0 * ($scan_area + $macro_area) / $core_area}]]%"
