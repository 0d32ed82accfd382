# Leaf drivers for skew, on the routed block's extracted parasitics

# The tree is balanced on estimated wires, and routing moves each leaf by a few ps, most at the small
# gated groups. In each round, the leaves within 1.5 ps of the latest register and of the earliest are
# taken in turn. For each, the next size up and down of its driver, and of the buffer or clock gate that
# drives that one, are tried, and the change that moves the leaf's registers furthest inwards is kept if
# the spread of all registers at SS does not grow. A size may go either way: a BUFx8 leaf on a clock gate
# arrives later as a BUFx12f, because its larger input slows the gate. Each cell is resized once at most.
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
set leaf_offsets [dict create]
dict for {leaf pins} $leaf_pins {
    set first [rise_latency [lindex $pins 0] slow]
    set offsets [lmap pin $pins {expr {[rise_latency $pin slow] - $first}}]
    dict set leaf_offsets $leaf [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Earliest and latest register arrival of each leaf, from its first register
proc leaf_spread {} {
    global leaf_pins leaf_offsets
    set spread [dict create]
    dict for {leaf pins} $leaf_pins {
        set first [rise_latency [lindex $pins 0] slow]
        lassign [dict get $leaf_offsets $leaf] low high
        dict set spread $leaf [list [expr {$first + $low}] [expr {$first + $high}]]
    }
    return $spread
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
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { lappend cells [$driver getInst] }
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
lassign [extremes $spread] earliest latest
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set start_skew $skew
set swaps 0
set resized [dict create]
for {set round 0} {$round < $leaf_rounds} {incr round} {
    set late {}
    set early {}
    dict for {leaf range} $spread {
        lassign $range low high
        if {$high > [lindex $latest 1] - $leaf_band} { lappend late [list $leaf $high] }
        if {$low < [lindex $earliest 1] + $leaf_band} { lappend early [list $leaf $low] }
    }
    set candidates {}
    foreach entry [lsort -real -decreasing -index 1 $late] { lappend candidates [list [lindex $entry 0] late] }
    foreach entry [lsort -real -increasing -index 1 $early] { lappend candidates [list [lindex $entry 0] early] }

    set changed 0
    foreach candidate $candidates {
        lassign $candidate leaf end
        set best ""
        foreach option [size_options $leaf] {
            lassign $option cell master
            if {[dict exists $resized [$cell getName]]} continue
            set old [$cell getMaster]
            $cell swapMaster [$db findMaster $master]
            set new_spread [leaf_spread]
            $cell swapMaster $old
            lassign [extremes $new_spread] new_earliest new_latest
            set new_skew [expr {[lindex $new_latest 1] - [lindex $new_earliest 1]}]
            lassign [dict get $spread $leaf] low high
            lassign [dict get $new_spread $leaf] new_low new_high
            set move [expr {$end eq "late" ? $high - $new_high : $new_low - $low}]
            if {$move > 0.1 && $new_skew <= $skew + 0.05 && ($best eq "" || $move > [lindex $best 2])} {
                set best [list $cell $master $move $new_spread $new_earliest $new_latest $new_skew]
            }
        }
        if {$best eq ""} continue
        lassign $best cell master move new_spread new_earliest new_latest new_skew
        puts [format "Leaf skew: %s %s to %s for %s, spread %.1f to %.1f ps" [$cell getName] \
            [[$cell getMaster] getName] $master $leaf $skew $new_skew]
        $cell swapMaster [$db findMaster $master]
        dict set resized [$cell getName] 1
        set spread $new_spread
        set earliest $new_earliest
        set latest $new_latest
        set skew $new_skew
        incr swaps
        set changed 1
    }
    if {!$changed} break
}
set leaf_skew_line [format "Leaf drivers: %d cells resized, register spread at SS %.1f to %.1f ps" $swaps $start_skew $skew]
puts $leaf_skew_line
