# Die, pins, obstructions and macros of the routed database, in database units, for the abstract's read-back

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out [open $::env(VIEWS_SHAPES) w]

set die [$block getDieArea]
puts $out "unit [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $out "spacing [$layer getName] [$layer getSpacing]"
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
