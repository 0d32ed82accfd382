# Leaf drivers for skew, on the routed block's extracted parasitics

# The tree is balanced on estimated wires, and routing moves each leaf by a few ps, most at the small
# gated groups. In each round, the leaves within 1.5 ps of the latest register and of the earliest are
# taken in turn, at SS and at FF. For each, the next size up and down of its driver and of every buffer
# or clock gate on its path from the root are tried, and the change that moves the leaf's registers
# furthest inwards at that corner is kept if the larger of the two corners' spreads does not grow. The
# plan holds the skew at both corners, and a trunk buffer with a long input wire can make every gate
# below it late. On the derivative's layout of the repaired RTL the trunk buffer at the keep-out's
# north-west corner arrived 68 ps after the root against 51 ps for a western one, and resizing only the
# leaves and the cells ahead of them at SS left 30.1 ps at SS and 32.5 ps at FF (run 033). A size may go
# either way: a BUFx8 leaf on a clock gate arrives later as a BUFx12f, because its larger input slows the
# gate. Each cell is resized once at most.
# Buffers stay between BUFx8, which keeps room for one more spare flip-flop, and BUFx16f, and gates
# between ICGx1 and ICGx3, whose clock inputs load the tree alike.
set ladders [list \
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}]
set leaf_rounds 8
set leaf_band 1.5

source [file join [file dirname [info script]] clock_arrival.tcl]

# Registers by leaf driver, with each register's offset from the first one of its leaf
set leaf_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set net [get_nets -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]] && [string match spare_*_low [get_full_name $net]]} continue
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    dict lappend leaf_pins [get_full_name [get_cells -of_objects $driver]] $pin
}
set leaf_corners {slow fast}
set leaf_offsets [dict create]
foreach corner $leaf_corners {
    dict for {leaf pins} $leaf_pins {
        set first [rise_latency [lindex $pins 0] $corner]
        set offsets [lmap pin $pins {expr {[rise_latency $pin $corner] - $first}}]
        dict set leaf_offsets $corner $leaf [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# Earliest and latest register arrival of each leaf at each corner, from its first register
proc leaf_spread {} {
    global leaf_pins leaf_offsets leaf_corners
    set spread [dict create]
    foreach corner $leaf_corners {
        dict for {leaf pins} $leaf_pins {
            set first [rise_latency [lindex $pins 0] $corner]
            lassign [dict get $leaf_offsets $corner $leaf] low high
            dict set spread $corner $leaf [list [expr {$first + $low}] [expr {$first + $high}]]
        }
    }
    return $spread
}

# The larger spread of the two corners
proc corner_skew {spread} {
    global leaf_corners
    set skew 0.0
    foreach corner $leaf_corners {
        lassign [extremes [dict get $spread $corner]] earliest latest
        set skew [expr {max($skew, [lindex $latest 1] - [lindex $earliest 1])}]
    }
    return $skew
}

proc extremes {spread} {
    set earliest ""
    set latest ""
    dict for {leaf range} $spread {
        lassign $range low high
        if {$earliest eq "" || $low < [lindex $earliest 1]} { set earliest [list $leaf $low] }
        if {$latest eq "" || $high > [lindex $latest 1]} { set latest [list $leaf $high] }
    }
    list $earliest $latest
}

set db [ord::get_db]

# Cells that can move a leaf: its driver and the cell ahead of it, with the sizes next to their own
proc size_options {leaf} {
    global block ladders
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} { return {} }
    set cells [list $inst]
    while {$inst ne "NULL"} {
        set ahead "NULL"
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} { set ahead [$driver getInst] }
        }
        if {$ahead ne "NULL"} { lappend cells $ahead }
        set inst $ahead
    }
    set options {}
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        foreach ladder $ladders {
            set index [lsearch -exact $ladder $master]
            if {$index < 0} continue
            foreach next [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {$next >= 0 && $next < [llength $ladder]} {
                    lappend options [list $cell [lindex $ladder $next]]
                }
            }
        }
    }
    return $options
}

set spread [leaf_spread]
set skew [corner_skew $spread]
set start_skew $skew
set swaps 0
set resized [dict create]
for {set round 0} {$round < $leaf_rounds} {incr round} {
    set candidates {}
    foreach corner $leaf_corners {
        lassign [extremes [dict get $spread $corner]] earliest latest
        set late {}
        set early {}
        dict for {leaf range} [dict get $spread $corner] {
            lassign $range low high
            if {$high > [lindex $latest 1] - $leaf_band} { lappend late [list $leaf $high] }
            if {$low < [lindex $earliest 1] + $leaf_band} { lappend early [list $leaf $low] }
        }
        foreach entry [lsort -real -decreasing -index 1 $late] { lappend candidates [list [lindex $entry 0] late $corner] }
        foreach entry [lsort -real -increasing -index 1 $early] { lappend candidates [list [lindex $entry 0] early $corner] }
    }

    set changed 0
    foreach candidate $candidates {
        lassign $candidate leaf end corner
        set best ""
        foreach option [size_options $leaf] {
            lassign $option cell master
            if {[dict exists $resized [$cell getName]]} continue
            set old [$cell getMaster]
            $cell swapMaster [$db findMaster $master]
            set new_spread [leaf_spread]
            $cell swapMaster $old
            set new_skew [corner_skew $new_spread]
            lassign [dict get $spread $corner $leaf] low high
            lassign [dict get $new_spread $corner $leaf] new_low new_high
            set move [expr {$end eq "late" ? $high - $new_high : $new_low - $low}]
            if {$move > 0.1 && $new_skew <= $skew + 0.05 && ($best eq "" || $move > [lindex $best 2])} {
                set best [list $cell $master $move $new_spread $new_skew]
            }
        }
        if {$best eq ""} continue
        lassign $best cell master move new_spread new_skew
        puts [format "Leaf skew: %s %s to %s for %s at %s, spread %.1f to %.1f ps" [$cell getName] \
            [[$cell getMaster] getName] $master $leaf $corner $skew $new_skew]
        $cell swapMaster [$db findMaster $master]
        dict set resized [$cell getName] 1
        set spread $new_spread
        set skew $new_skew
        incr swaps
        set changed 1
    }
    if {!$changed} break
}
set leaf_skew_line [format "Leaf drivers: %d cells resized, register spread at SS and FF %.1f to %.1f ps" \
    $swaps $start_skew $skew]
puts $leaf_skew_line
