# Repair of the routed block on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/5_4_eco_summary.txt w]

proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_state {out label} {
    foreach line [list \
        [format "%s: setup at slow WNS %.1f ps, hold worst %.1f ps at slow and %.1f ps at fast" $label \
            [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]] \
        [format "%s: %d pins over their slew limit (worst slack %.1f ps), %d over their capacitance limit" $label \
            [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]] {
        puts $out $line
        puts $line
    }
}

# Timing as routed
extract $::env(RESULTS_DIR)/5_4_eco_routed.spef

# Scan enable
# The functional constraints hold scan_en at 0, but sign-off's shift mode times it from the port, with no
# minimum delay, to every scan flip-flop and clock gate. Its hold paths are repaired here, where the tree
# and the parasitics are final, and its setup is left to the 10 ns shift period. Freed at the tree stage
# instead, it added 8 hold repairs there, and the layout that followed ended with 6.5 ps of setup slack
# against 32.0 ps. The delay counts from the reference register of the other port budgets, which the
# written constraints name.
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference]} {
    error "5_route.sdc names no reference register for the port budgets"
}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -reference_pin [get_pins $reference] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_state $summary "Routed"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_limits_before.rpt

# Cells as they stand
remove_fillers
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set nets_before([$inst getName]) [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
}

source [file join [file dirname [info script]] leaf_skew.tcl]
puts $summary $leaf_skew_line

# Repairs
# The sign-off extraction read slew and load up to 7% higher than this one on nets over 150 ps, so the
# limits keep 10% in hand. Its hold slacks matched these to within 1 ps, so hold keeps only 5 ps for the
# nets that are routed again, and ends that already meet that are left alone. Setup is repaired first,
# since the leaf resizing and the hold cells of the global route can take a few picoseconds from a lane's
# longest paths, and it keeps 5 ps as hold does.
set limit_margin 10
set hold_margin 5
set setup_margin 5
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# Changed cells, and the nets of removed ones
# A cell that only changed its threshold voltage keeps its place and pin shapes, so its nets are not torn up.
proc pin_shapes {master_name} {
    global shapes_of
    if {![info exists shapes_of($master_name)]} {
        set shapes {}
        foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set shapes_of($master_name) [lsort $shapes]
    }
    return $shapes_of($master_name)
}

set changed {}
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)]} {
        lappend changed $inst
        lappend rewired $inst
    } elseif {$before($name) ne $now} {
        lappend changed $inst
        if {[lrange $before($name) 1 2] ne [lrange $now 1 2] ||
            [pin_shapes [lindex $before($name) 0]] ne [pin_shapes [lindex $now 0]]} {
            lappend rewired $inst
        }
    }
    unset -nocomplain before($name)
}
foreach inst $changed {
    set is_changed([$inst getName]) 1
}
set touched_names {}
foreach name [array names before] {
    lappend touched_names {*}$nets_before($name)
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_changed([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Fill before the detailed route, as in the route stage
filler_placement $::env(FILL_CELLS)
global_connect

# Reroute the nets of new and moved cells
foreach inst $rewired {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched_names [[$iterm getNet] getName]
        }
    }
}
set touched 0
foreach name [lsort -unique $touched_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(CLOCK_LAYERS_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
puts $summary [format "ECO: %d cells new, resized or moved, %d removed, %d nets routed again" \
    [llength $changed] [array size before] $touched]

# Timing after the ECO
extract $::env(RESULTS_DIR)/5_4_eco.spef
report_state $summary "ECO"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_limits_after.rpt
close $summary

# The stage fails on a miss, and keeps the database under another name for a look.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses || [worst_slack -max -scene slow] < 0 || [worst_slack -min] < 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "the ECO left $misses limit violations or negative slack"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
