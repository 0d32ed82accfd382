# SRAM clock gates and pins, before the tree is built

set block [ord::get_db_block]

# Clock pins
# Each SRAM clock pin is driven by its own clock gate. We take the pins off their gated nets so that the
# tree builder does not give the macros a tree of their own, which would clock them well before the
# registers. clock_finish.tcl connects them again once the register tree stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$driver getInst] getName] [$net getName]]
        }
    }
}
if {[llength $::sram_clock_pins] != 10} {
    error "expected 10 gated SRAM clock pins (8 banks, 2 queue ports), found [llength $::sram_clock_pins]"
}

# Gates at the pin channels
# The clock pin sits at the north end of the macro's pin edge, and the channel in front of it has no
# rows, so each gate goes to the channel's south mouth (or, for the queue, beside its north-west corner).
# The legalizer that follows the tree puts it on the nearest free site.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $::sram_clock_pins {
    lassign $entry macro_name pin_name gate_name net_name
    set macro [$block findInst $macro_name]
    set gate [$block findInst $gate_name]
    set pin_box [[$macro findITerm $pin_name] getBBox]
    set macro_box [$macro getBBox]
    set gate_width [[$gate getMaster] getWidth]

    set left_edge [expr {abs([$pin_box xMin] - [$macro_box xMin]) < abs([$pin_box xMax] - [$macro_box xMax])}]
    if {[[$macro getMaster] getName] eq $::env(QUEUE_MACRO)} {
        # The queue stands between the flanks, with rows beside it.
        set x [expr {$left_edge ? [$macro_box xMin] - [ord::microns_to_dbu 5] - $gate_width : [$macro_box xMax] + [ord::microns_to_dbu 5]}]
        set y [expr {[$pin_box yMin] - $row_height}]
    } else {
        set x [expr {$left_edge ? [$macro_box xMin] - [ord::microns_to_dbu 4] : [$macro_box xMax] + [ord::microns_to_dbu 4] - $gate_width}]
        set y [expr {[$macro_box yMin] - [ord::microns_to_dbu 2] - 2 * $row_height}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "Clock prepare: $gate_name to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for $macro_name/$pin_name"

    [$macro findITerm $pin_name] disconnect
}

# Register clock gates at the centre of their registers
# The placer leaves each gate near its enable logic, a median of 27 um from its registers' centre and over
# 100 um for the settings copies. The trunk, which toggles in every cycle, then runs out to each gate and
# the gated branch runs back. With each gate at its registers' centre, the trunk that the tree builder
# lays for release 2.1 needs 45 buffers in place of 100, and the tree draws about 10% less at the tree
# stage. The legalizer puts each gate on the nearest free site.
set moved 0
set distance 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # The SRAM gates have no loads while their pins are off.
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    incr distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
puts [format "Clock prepare: %d register clock gates to their registers' centre, %.1f um on average" \
    $moved [expr {[ord::dbu_to_microns $distance] / max(1, $moved)}]]
