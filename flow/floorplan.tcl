# Keep-out, corridor and scan flops, after the rows are made

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Keep-out
# A square of 5% of the die, centred at half the width and a third of the height, for the top's thermal
# diode and process monitor. Its edges are pushed out to the nearest site and row, so that the rows are
# cut cleanly and the square is never smaller than asked.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [lindex [$row getOrigin] 1]
set core [$block getCoreArea]

set side [expr {sqrt(0.05 * $die_width * $die_height)}]
set centre_x [ord::microns_to_dbu [expr {$die_width / 2.0}]]
set centre_y [ord::microns_to_dbu [expr {$die_height / 3.0}]]
set half [ord::microns_to_dbu [expr {$side / 2.0}]]
set keepout_ly [expr {$row_origin + int(floor(($centre_y - $half - $row_origin) / double($row_height))) * $row_height}]
set keepout_uy [expr {$row_origin + int(ceil(($centre_y + $half - $row_origin) / double($row_height))) * $row_height}]

# The width follows the snapped height, so the square stays square to within a site.
set half [expr {($keepout_uy - $keepout_ly) / 2.0}]
set keepout_lx [expr {[$core xMin] + int(floor(($centre_x - $half - [$core xMin]) / double($site_width))) * $site_width}]
set keepout_ux [expr {[$core xMin] + int(ceil(($centre_x + $half - [$core xMin]) / double($site_width))) * $site_width}]

puts "Keep-out: [ord::dbu_to_microns [expr {$keepout_ux - $keepout_lx}]] x\
    [ord::dbu_to_microns [expr {$keepout_uy - $keepout_ly}]] um at\
    ([ord::dbu_to_microns $keepout_lx], [ord::dbu_to_microns $keepout_ly]),\
    [format %.2f [expr {100.0 * ($keepout_ux - $keepout_lx) * ($keepout_uy - $keepout_ly) / ([$die dx] * double([$die dy]))}]]% of the die"

odb::dbBlockage_create $block $keepout_lx $keepout_ly $keepout_ux $keepout_uy

# No block wires on M1 to M7 over it, and no M8 straps, while the M9 straps may cross for the top to tap.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
    odb::dbObstruction_create $block [$tech findLayer $name] $keepout_lx $keepout_ly $keepout_ux $keepout_uy
}

# Corridor
# About 4 um on M5 to M7 from the keep-out's south side to the south edge, kept for the top's wires.
set corridor_half [ord::microns_to_dbu 2.0]
set corridor_lx [expr {$centre_x - $corridor_half}]
set corridor_ux [expr {$centre_x + $corridor_half}]
foreach name {M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $corridor_lx 0 $corridor_ux $keepout_ly
}
puts "Corridor: [ord::dbu_to_microns [expr {$corridor_ux - $corridor_lx}]] um wide on M5 to M7,\
    x [ord::dbu_to_microns $corridor_lx] to [ord::dbu_to_microns $corridor_ux], y 0 to [ord::dbu_to_microns $keepout_ly]"

# Rows
# Each row that crosses the keep-out, or lies one row above or below it, is replaced by its two pieces
# beside it. Without that spare row, the rails on the keep-out's north and south edges would be rails
# that no M5 strap can reach, since the straps stop short of the obstruction.
set cut_ly [expr {$keepout_ly - $row_height}]
set cut_uy [expr {$keepout_uy + $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_ly || [$box yMin] >= $cut_uy} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set y [$box yMin]
    set left_sites [expr {($keepout_lx - [$box xMin]) / $spacing}]
    set right_sites [expr {([$box xMax] - $keepout_ux) / $spacing}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $keepout_ux $y $orient HORIZONTAL $right_sites $spacing
    }
}

source [file join [file dirname [info script]] scan_swap.tcl]

