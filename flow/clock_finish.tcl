# SRAM clocks, constraints and repair after the tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_sizing.tcl]

# Constraints with the tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

source [file join [file dirname [info script]] clock_arrival.tcl]

# SRAM clock pins back on their gates
# Each clock pin lies at the north end of its pin channel, about 86 um from the nearest row. A strong
# buffer beside the gate drives that wire, and the router runs it up the channel on M7. At M7's least
# width that wire alone gave 72 ps of slew at the typical corner, against a limit of 60, so it gets the
# next width of M7's table (0.16 um) with the spacing that the table asks for it. Double width is not in
# the table and was drawn at the least width.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
create_ndr -name sram_clock -width {M7 0.16} -spacing {M7 0.072}
foreach entry $::sram_clock_pins {
    lassign $entry macro_name pin_name gate_name net_name
    [[$block findInst $macro_name] findITerm $pin_name] connect [$block findNet $net_name]
    lassign [[$block findInst $gate_name] getLocation] x y
    insert_buffer -load_pins [get_pins $macro_name/$pin_name] -buffer_cell $sram_clock_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    set wire [get_full_name [get_nets -of_objects [get_pins $macro_name/$pin_name]]]
    assign_ndr -ndr sram_clock -net $wire
}
estimate_parasitics -placement

# Feed points
# Each pair of SRAM gates (the two buffers of a bank, or the queue's two ports) takes its clock through a
# tap buffer beside the driver of a trunk net, the one that brings the macros' clocks closest to the
# registers' mean arrival less the macros' 50 ps hold time. Registers that write the SRAMs then need fewer
# hold buffers, and the paths into and out of the macros keep over 250 ps of setup slack. Only trunk nets
# (those that drive buffers alone) qualify, and the tap keeps the long wire off them: hung straight on
# the tree, the gates' wires had doubled the skew. The queue needs the reach of 150 um to find a trunk
# early enough.
set sram_hold 50.0
set target [expr {[mean_clock_arrival core_clk slow] - $sram_hold}]
set tap_buffer BUFx12f_ASAP7_75t_L
set radius [ord::microns_to_dbu 150]

# Trunk nets of the ungated tree, found by following buffers down from the clock port
set trunks {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    set other_loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } else {
            incr other_loads
        }
    }
    set driver [$net getFirstOutput]
    if {$other_loads == 0 && $driver ne "NULL"} {
        lappend trunks [list [$net getName] {*}[[$driver getInst] getLocation]]
    }
    foreach inst $buffers {
        lappend queue [[$inst findITerm Y] getNet]
    }
}

# Gate pairs, as the gates stand side by side
set pairs {}
foreach entry $::sram_clock_pins {
    lassign [[$block findInst [lindex $entry 2]] getLocation] x y
    set index -1
    for {set i 0} {$i < [llength $pairs]} {incr i} {
        lassign [lindex $pairs $i 0] pair_x pair_y
        if {abs($pair_x - $x) + abs($pair_y - $y) < [ord::microns_to_dbu 5]} {
            set index $i
        }
    }
    if {$index < 0} {
        lappend pairs [list [list $x $y] [list $entry]]
    } else {
        lset pairs $index 1 end+1 $entry
    }
}

proc pair_latency {entries} {
    set sum 0.0
    foreach entry $entries {
        lassign $entry macro_name pin_name
        set sum [expr {$sum + [rise_latency $macro_name/$pin_name slow]}]
    }
    expr {$sum / [llength $entries]}
}

foreach pair $pairs {
    lassign $pair location entries
    lassign $location gate_x gate_y
    set clock_inputs [lmap entry $entries {[$block findInst [lindex $entry 2]] findITerm CLK}]
    set clock_pins [lmap entry $entries {get_pins [lindex $entry 2]/CLK}]
    set best_error ""
    foreach trunk $trunks {
        lassign $trunk name x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $radius} continue
        foreach clock_input $clock_inputs {
            $clock_input disconnect
            $clock_input connect [$block findNet $name]
        }
        set tap [insert_buffer -buffer_cell $tap_buffer -load_pins $clock_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        estimate_parasitics -placement
        set error [expr {abs([pair_latency $entries] - $target)}]
        remove_buffers $tap
        if {$best_error eq "" || $error < $best_error} {
            set best_trunk $trunk
            set best_error $error
        }
    }
    if {$best_error eq ""} {
        error "no trunk net of the clock tree lies within reach of [lmap entry $entries {lindex $entry 2}]"
    }
    lassign $best_trunk name x y
    foreach clock_input $clock_inputs {
        $clock_input disconnect
        $clock_input connect [$block findNet $name]
    }
    insert_buffer -buffer_cell $tap_buffer -load_pins $clock_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_tap -net_name sram_clock_tap
    estimate_parasitics -placement
    puts [format "Clock finish: %s tapped from %s, clock at %.1f ps against %.1f ps" \
        [lmap entry $entries {lindex $entry 2}] $name [pair_latency $entries] $target]
}

# Scan chains by clock net
# The tree as built is saved first, so that it can be compared with earlier layouts.
write_db $::env(RESULTS_DIR)/4_0_tree.odb
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair at both corners, with the hold margin of HOLD_SLACK_MARGIN
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# Summary
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        incr hold_cells
    }
}
set out [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
foreach line [list \
    [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]] \
    [format "Hold at slow: worst %.1f ps, TNS %.1f ps" [worst_slack -min -scene slow] [total_negative_slack -min -scene slow]] \
    [format "Hold at fast: worst %.1f ps, TNS %.1f ps" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]] \
    "Hold and delay cells: $hold_cells" \
    [format "Mean register clock arrival: %.1f ps at slow, %.1f ps at fast" \
        [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]] {
    puts $out $line
    puts $line
}
foreach entry $::sram_clock_pins {
    lassign $entry macro_name pin_name
    set line [format "SRAM clock %s/%s: %.1f ps at slow, %.1f ps at fast" $macro_name $pin_name \
        [rise_latency $macro_name/$pin_name slow] [rise_latency $macro_name/$pin_name fast]]
    puts $out $line
    puts $line
}
close $out
