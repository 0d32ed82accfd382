# Placement summary

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report_file w]
proc note {out text} {
    puts $out $text
    puts $text
}

# Cells by unit
# A synthesized cell's name starts with the path of its unit instance. Taps, port buffers, repair
# buffers and spares have no path and are counted apart.
set count {}
set unit_area {}
set std_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set unit macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        set unit taps
    } else {
        set std_area [expr {$std_area + $area}]
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[string first . $name] >= 0} {
            regsub {\.[^.]*$} $name {} path
            set parts [split $path .]
            set unit [lindex $parts 0]
            if {[string match g_* $unit]} {
                set unit [join [lrange $parts 0 1] .]
            }
        } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
            set unit "(port buffers)"
        } elseif {[regexp {^_[0-9]+_$} $name]} {
            set unit "(top level)"
        } elseif {[string match spare_* $name]} {
            set unit "(spares)"
        } else {
            set unit "(repair buffers)"
        }
    }
    dict incr count $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}
note $out "Cells by unit instance"
foreach unit [lsort -dictionary [dict keys $count]] {
    note $out [format "  %-34s %7d cells %10.1f um2" $unit [dict get $count $unit] [dict get $unit_area $unit]]
}

# Area and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
note $out [format "Standard cells %d, %.1f um2; SLVT %d (%.1f%%)" $logic $std_area $slvt [expr {100.0 * $slvt / $logic}]]
note $out [format "Taps %.1f um2, macros %.1f um2, core %.1f um2" $tap_area $macro_area $core_area]
note $out [format "Utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]]

# Setup at the slow corner
note $out [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]

# Worst paths
# The logic depth counts the cells between the launching and the capturing register or port.
note $out "Worst 10 endpoints at slow (slack ps, depth, start, end)"
set ranked {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] $path_end]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    set path_end [lindex $entry 1]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    set depth [llength $cells]
    foreach pin [list $start $end] {
        if {![get_property $pin is_port]} {
            incr depth -1
        }
    }
    note $out [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] $depth \
        [get_full_name $start] [get_full_name $end]]
}
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_worst_path.txt

# Hold, before the clock tree
foreach scene {slow fast} {
    note $out [format "Hold at %s: worst %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $out
