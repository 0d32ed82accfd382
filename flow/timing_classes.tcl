# Failing setup endpoints at SS, grouped by launching and capturing register

foreach library $::env(CLASSES_LIBS) {
    read_liberty $library
}
read_db $::env(CLASSES_DB)

# A routed database is timed on its extracted parasitics with the tree propagated. The budgets' reference
# register is picked on extracted timing and the output loads are timed only once the parasitics follow
# them, so the SPEF is read on both sides of the SDC. A placed database has ideal clocks and the
# placement estimate of its wires, as the flow's own placement report.
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLASSES_SDC)
    read_spef $::env(CLASSES_SPEF)
    set parasitics extracted
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(CLASSES_SDC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Register names
# A bit index, a generate index and the flip-flop suffix of synthesis are dropped, so that one class holds
# every bit of a register in every lane. Ports keep their bus name.
proc register_class {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[[0-9]+\]} [get_full_name $pin] {[]} name
        return "port $name"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub {^g_lane\[\]\.u_lane\.} $name {lane } name
    return $name
}

# CLASSES_SLACK_MAX in ps lists the classes up to a positive slack as well.
set slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] ? $::env(CLASSES_SLACK_MAX) : 0.0}]
set period [get_property [get_clocks core_clk] period]
set classes {}
set failing 0
set total 0.0
set endpoints [sta::endpoint_count]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    set slack [get_property $path_end slack]
    if {$slack < 0.0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    set key "[register_class [get_property $path_end startpoint]] -> [register_class [get_property $path_end endpoint]]"
    if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] worst count
        dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set classes $key [list $slack 1]
    }
}

set out [open $::env(CLASSES_REPORT) w]
puts $out [format "Setup at SS, period %.0f ps, %s" $period $parasitics]
puts $out [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints of %d" \
    [worst_slack -max] $total $failing $endpoints]
puts $out [format "Endpoints with less than %.1f ps of slack, by class" $slack_max]
puts $out [format "%9s %6s  %s" "worst ps" count "from -> to"]
set rows {}
dict for {key figures} $classes {
    lappend rows [list {*}$figures $key]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count key
    puts $out [format "%9.1f %6d  %s" $worst $count $key]
}

# Clock-gate enables
# With CLASSES_GATES set, the worst setup slack into each clock gate's enable follows, so that a placed
# and a routed database can be compared gate by gate.
if {[info exists ::env(CLASSES_GATES)] && $::env(CLASSES_GATES)} {
    puts $out "Clock-gate enables, worst setup slack in ps"
    foreach pin [get_pins -hierarchical *u_icg/ENA] {
        set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        if {[llength $ends]} {
            puts $out [format "%9.1f  %s" [get_property [lindex $ends 0] slack] [get_full_name $pin]]
        }
    }
}
close $out
