# Spare-cell groups, after the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Group contents: kind, master, count
set group_contents {
    inv   INVx2_ASAP7_75t_L    2
    buf   BUFx4_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  2
    nor2  NOR2x1_ASAP7_75t_L   2
    aoi22 AOI22x1_ASAP7_75t_L  1
    oai22 OAI22x1_ASAP7_75t_L  1
    ao22  AO22x1_ASAP7_75t_L   1
    oa22  OA22x2_ASAP7_75t_L   1
    dff   DFFHQNx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set cells_per_group 1000
set bin_size [ord::microns_to_dbu 15.0]
set clearance [ord::microns_to_dbu 6.0]

# Areas kept free of spares
# The keep-out and the corridor are the M5 obstructions that lie off the macros. A spare beside the corridor
# would have only M2 to M4 for its new wires, so no spare may lie within 3 um of either. Placed 3 um clear,
# three cells came back inside that band after legalization, so the groups are placed 6 um clear.
source [file join [file dirname [info script]] openings.tcl]
set ::spare_excluded {}
foreach box [floorplan_openings $block M5] {
    lappend ::spare_excluded [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
if {[llength $::spare_excluded] != 2} {
    utl::error FLW 911 "Spares: expected the keep-out and the corridor on M5, found [llength $::spare_excluded] obstructions"
}

proc overlaps_excluded {lx ly ux uy} {
    foreach box $::spare_excluded {
        lassign $box bx1 by1 bx2 by2
        if {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1} {
            return 1
        }
    }
    return 0
}

# Group footprint: two rows of cells from the anchor
set footprint 0
set group_size 1
foreach {kind master_name count} $group_contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 912 "Spares: no master $master_name"
    }
    set masters($kind) $master
    incr group_size $count
    incr footprint [expr {$count * [$master getWidth]}]
}
incr footprint [$tie_master getWidth]
set group_width [expr {($footprint + 1) / 2}]

# Logic cells by bin
set bins_x [expr {int(ceil([$core dx] / double($bin_size)))}]
set bins_y [expr {int(ceil([$core dy] / double($bin_size)))}]
set logic_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bin_x [expr {min($bins_x - 1, max(0, ([$box xMin] - [$core xMin]) / $bin_size))}]
    set bin_y [expr {min($bins_y - 1, max(0, ([$box yMin] - [$core yMin]) / $bin_size))}]
    lappend in_bin($bin_x,$bin_y) [list $x [$box xMin] [$box yMin]]
    incr logic_total
}
set group_total [expr {int(ceil($logic_total / double($cells_per_group)))}]

# Groups by bin, largest remainders first
set assigned 0
set remainders {}
foreach key [array names in_bin] {
    set share [expr {$group_total * [llength $in_bin($key)] / double($logic_total)}]
    set quota($key) [expr {int(floor($share))}]
    incr assigned $quota($key)
    lappend remainders [list $key [expr {$share - $quota($key)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 [lsort -index 0 $remainders]] 0 \
        [expr {$group_total - $assigned - 1}]] {
    incr quota([lindex $entry 0])
}

# Anchors: each group of a bin takes its own slice of the bin's cells, ordered by x, and starts at the
# middle cell of that slice whose footprint stays clear of the excluded areas.
set anchors {}
foreach key [lsort -dictionary [array names quota]] {
    set count $quota($key)
    if {$count == 0} continue
    set cells [lsort -integer -index 0 $in_bin($key)]
    set slice [expr {[llength $cells] / double($count)}]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {int($k * $slice)}]
        set last [expr {int(($k + 1) * $slice) - 1}]
        set middle [expr {($first + $last) / 2}]
        set anchor ""
        for {set step 0} {$step <= $last - $first} {incr step} {
            foreach index [list [expr {$middle + $step}] [expr {$middle - $step}]] {
                if {$index < $first || $index > $last} continue
                lassign [lindex $cells $index] x lx ly
                if {![overlaps_excluded $lx $ly [expr {$lx + $group_width}] [expr {$ly + 2 * $row_height}]]} {
                    set anchor [list $lx $ly]
                    break
                }
            }
            if {$anchor ne ""} break
        }
        if {$anchor eq ""} {
            utl::error FLW 913 "Spares: no anchor clear of the keep-out and corridor in bin $key"
        }
        lappend anchors $anchor
    }
}

# Groups
# Every input, the flip-flops' data and clock too, is tied low by the group's own tie cell. The gates are
# dont_touch so that repair leaves them. The flip-flops are not, because a dont_touch flip-flop stops the
# tree builder, and with their clock tied they are no sinks of the tree.
set group 0
foreach anchor [lsort -integer -index 1 [lsort -integer -index 0 $anchors]] {
    lassign $anchor x y
    set prefix [format "spare_%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    set cells [list $tie]
    foreach {kind master_name count} $group_contents {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $masters($kind) ${prefix}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect $low
                }
            }
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }

    # Two rows from the anchor, for detailed placement to legalize
    set offset {0 0}
    set row 0
    foreach inst $cells {
        if {$row == 0 && [lindex $offset 0] >= $group_width} {
            set row 1
        }
        $inst setLocation [expr {$x + [lindex $offset $row]}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset offset $row [expr {[lindex $offset $row] + [[$inst getMaster] getWidth]}]
    }
    incr group
}
global_connect

puts "Spares: $group groups of $group_size cells for $logic_total logic cells"
