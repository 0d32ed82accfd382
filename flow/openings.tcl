# Keep-out and corridor obstructions, shared by the spare plan and the abstract

# Returns the boxes of the floorplan's obstructions on the given layers (all when empty) that lie off the
# macros. The keep-out and the corridor are those, while the derivative also obstructs M3 and M5 over its
# register file's pin column.
proc floorplan_openings {block {layers {}}} {
    set macro_boxes [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getBBox
    }]
    set openings {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[llength $layers] && [[$box getTechLayer] getName] ni $layers} continue
        set on_macro 0
        foreach macro $macro_boxes {
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                set on_macro 1
            }
        }
        if {!$on_macro} {
            lappend openings $box
        }
    }
    return $openings
}
