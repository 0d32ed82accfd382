# Keep-out, corridor and layer use of a routed database

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The keep-out is the only M8 obstruction, and the corridor the M5 obstruction that reaches the south edge.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M8"} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$layer eq "M5" && [$box yMin] == 0} {
        set corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![info exists keepout] || ![info exists corridor]} {
    puts "Route report: keep-out or corridor obstruction missing"
    exit 1
}

proc overlaps {box lx ly ux uy} {
    lassign $box bx1 by1 bx2 by2
    expr {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1}
}

# Cells in the keep-out
set cells_inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr cells_inside
    }
}

# Signal wires
# Every shape of every signal net is tested: M1 to M7 must stay off the keep-out, M5 to M7 off the
# corridor, and nothing may lie above M7.
set keepout_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set corridor_layers {M5 M6 M7 V4 V5 V6}
set over_keepout 0
set over_corridor 0
set above_top 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr shapes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach name $layers {
            if {$name in {M8 M9 V7 V8}} {
                incr above_top
            }
            if {$name in $keepout_layers && [overlaps $keepout {*}$box]} {
                incr over_keepout
                puts "  [$net getName] on $name over the keep-out at [lmap v $box {ord::dbu_to_microns $v}]"
            }
            if {$name in $corridor_layers && [overlaps $corridor {*}$box]} {
                incr over_corridor
                puts "  [$net getName] on $name in the corridor at [lmap v $box {ord::dbu_to_microns $v}]"
            }
        }
    }
}

puts "Route report: $shapes signal shapes; cells in the keep-out $cells_inside, signal shapes over the keep-out\
    $over_keepout, in the corridor $over_corridor, above M7 $above_top"
if {$cells_inside || $over_keepout || $over_corridor || $above_top} {
    exit 1
}
