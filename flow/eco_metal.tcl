# Metal-only change on a released database: a hand-mapped patch onto the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/6_0_eco_metal.txt w]

proc note {text} {
    puts $::summary $text
    puts $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Base layers as they stand
# Every cell, fill included, keeps its master, place and orientation; the stage checks that before it
# writes the database.
foreach inst [$block getInsts] {
    set base([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Free spares by kind
# A spare is free while each of its inputs is on its group's tie net.
array set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
            set tied 0
        }
    }
    if {$tied} {
        lappend free($kind) $inst
    }
}
set free_before 0
foreach kind [array names free] {
    incr free_before [llength $free($kind)]
}
note "Free spares: $free_before"

# Patch
# Lines are 'cell NAME KIND PIN=NET ...' and 'move INSTANCE/PIN NET'. A net is an existing net's name,
# a new name, or '@INSTANCE/PIN' for the net on that pin before the patch. A spare flip-flop takes its
# clock as '@REGISTER/CLK' from a register that it works with, so that it shares that register's clock
# gate and leaf.
set patch [open $::env(ECO_PATCH)]
set cells {}
set moves {}
while {[gets $patch line] >= 0} {
    # Fields split on white space alone, since instance names hold backslashes before their brackets.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
    switch -- [lindex $fields 0] {
        cell {
            lappend cells [lrange $fields 1 end]
        }
        move {
            lappend moves [lrange $fields 1 end]
        }
        default {
            utl::error FLW 921 "ECO: cannot read the patch line '$line'"
        }
    }
}
close $patch

proc pin_net {reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pin_name]} {
        utl::error FLW 922 "ECO: '$reference' names no pin"
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 923 "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 924 "ECO: pin $reference is not connected"
    }
    return [$iterm getNet]
}

# Net references are resolved before any pin moves, so that '@' always means the net as released.
set new_nets {}
proc resolve {reference} {
    if {[string index $reference 0] eq "@"} {
        return [pin_net [string range $reference 1 end]]
    }
    set net [$::block findNet $reference]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $reference]
        lappend ::new_nets $net
    }
    return $net
}
foreach cell $cells {
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin reference
        set net_of([lindex $cell 0],$pin) [resolve $reference]
    }
}
foreach move $moves {
    lassign $move reference target
    set net [pin_net $reference]
    regexp {^(.+)/([^/]+)$} $reference -> inst_name pin_name
    set move_iterm($reference) [[$block findInst $inst_name] findITerm $pin_name]
    set move_net($reference) [resolve $target]
}

# Where a net's pins are, for the choice of spares
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Map each patch cell onto the nearest free spare of its kind
# The target is the middle of the pins already on the cell's nets, the moved pins and the spares that
# earlier patch cells took on a new net included.
set touched {}
array set mapped_points {}
foreach cell $cells {
    lassign $cell name kind
    set points {}
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin reference
        lappend points {*}[net_points $net_of($name,$pin)]
        set net_name [$net_of($name,$pin) getName]
        if {[info exists mapped_points($net_name)]} {
            lappend points {*}$mapped_points($net_name)
        }
        foreach move $moves {
            if {[lindex $move 1] eq $reference} {
                lappend points [centre [$move_iterm([lindex $move 0]) getInst]]
            }
        }
    }
    if {[llength $points] == 0} {
        utl::error FLW 925 "ECO: cell $name has no pin on a placed net to be placed by"
    }
    set target_x 0
    set target_y 0
    foreach point $points {
        incr target_x [lindex $point 0]
        incr target_y [lindex $point 1]
    }
    set target_x [expr {$target_x / [llength $points]}]
    set target_y [expr {$target_y / [llength $points]}]
    if {![info exists free($kind)] || [llength $free($kind)] == 0} {
        utl::error FLW 926 "ECO: no free spare of kind $kind for $name"
    }
    set best ""
    foreach spare $free($kind) {
        lassign [centre $spare] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    set free($kind) [lsearch -all -inline -not -exact $free($kind) $best]
    set spare_of($name) $best
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin reference
        if {$net_of($name,$pin) in $new_nets} {
            lappend mapped_points([$net_of($name,$pin) getName]) [centre $best]
        }
    }
    note [format "%s (%s) on %s, %.1f um from its pins" $name $kind [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Connections
# The spare leaves its tie net, and a pin that the patch moves leaves its old net. Every net that gains or
# loses a pin is routed again, tie nets included.
global_route -start_incremental
foreach cell $cells {
    lassign $cell name kind
    set spare $spare_of($name)
    $spare setDoNotTouch 0
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin reference
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 927 "ECO: [[$spare getMaster] getName] has no pin $pin"
        }
        set net $net_of($name,$pin)
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
        lappend touched $net
    }
}
foreach move $moves {
    set reference [lindex $move 0]
    set iterm $move_iterm($reference)
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $move_net($reference)
    lappend touched $move_net($reference)
    note "$reference moved to [$move_net($reference) getName]"
}

set rerouted 0
foreach net [lsort -unique $touched] {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt -verbose 1

# Base layers after the change
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base($name)] ||
        $base($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        note "ECO: base layers changed at $name"
    }
    unset -nocomplain base($name)
}
incr moved [array size base]

note "ECO: [llength $cells] spares used, [llength $moves] pins moved, $rerouted nets routed again,\
    [llength $new_nets] nets new, $moved cells of the base layers changed"

# Timing after the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_metal.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_metal.spef
}
note [format "Setup at slow WNS %.1f ps, hold worst %.1f ps at slow and %.1f ps at fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
note [format "%d pins over their slew limit, %d over their capacitance limit" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach cell $cells {
    set spare $spare_of([lindex $cell 0])
    report_checks -through [get_pins [$spare getName]/*] -format full_clock_expanded -digits 1 \
        >> $::env(REPORTS_DIR)/6_0_eco_metal_paths.rpt
}
close $summary

# The stage fails on a base-layer change, a miss, or a database it can't route cleanly.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$moved || $misses || [worst_slack -max -scene slow] < 0 || [worst_slack -min] < 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_metal-failed.odb
    error "the metal-only change moved $moved base-layer cells, left $misses limit violations or negative slack"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
