# Hold at the settings copies' D pins on the tree stage's estimate and on a global route of the same layout

proc fail {message} {
    puts "Hold trace: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set database [setting HOLD_TRACE_DB]
set sdc_file [setting HOLD_TRACE_SDC]
set rc_file [setting HOLD_TRACE_RC]
set report_file [setting HOLD_TRACE_REPORT]
set margin [setting HOLD_TRACE_MARGIN 10]
set trials [setting HOLD_TRACE_TRIALS 0]
set fix_file [setting HOLD_TRACE_FIX_TCL none]
set work_dir [file dirname $report_file]
file mkdir $work_dir

# Inputs
set slow_libs [setting HOLD_TRACE_SLOW_LIBS]
set fast_libs [setting HOLD_TRACE_FAST_LIBS]
set inputs [list $database $sdc_file $rc_file $::env(PLATFORM_DIR)/fastroute.tcl {*}$slow_libs {*}$fast_libs]
if {$fix_file ne "none"} {
    lappend inputs $fix_file
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

define_corners slow fast
foreach library $slow_libs {
    read_liberty -corner slow $library
}
foreach library $fast_libs {
    read_liberty -corner fast $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_dont_use [setting HOLD_TRACE_DONT_USE]

set endpoints [concat [get_pins -quiet -hier u_config*penalty_q*/D] [get_pins -quiet -hier u_config*snapshot*/D]]
set endpoint_count [llength $endpoints]
if {$endpoint_count == 0} {
    fail "no penalty_q or snapshot D pins under u_config in $database"
}

# Hold paths
# Each endpoint's worst hold path is read from the JSON form of report_checks, one key per line. Arrivals
# there are in seconds. A path's points alternate between input pins and output pins, which carry a
# capacitance after their arrival.
proc read_paths {text} {
    set paths {}
    set section ""
    set path {}
    set points {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^"endpoint": "(.*)",$} $line -> pin]} {
            set path [dict create endpoint $pin]
        } elseif {[regexp {^"startpoint": "(.*)",$} $line -> pin]} {
            set start $pin
        } elseif {[regexp {^"(source_clock_path|source_path|target_clock_path)": \[$} $line -> section]} {
            set points {}
            set point {}
        } elseif {$section ne "" && [regexp {^"pin": "(.*)",$} $line -> pin]} {
            set point [dict create pin $pin net "" output 0]
        } elseif {$section ne "" && [regexp {^"net": "(.*)",$} $line -> net]} {
            dict set point net $net
        } elseif {$section ne "" && [regexp {^"arrival": ([-0-9.e+]+),?$} $line -> arrival]} {
            dict set point arrival [expr {$arrival * 1e12}]
            lappend points $point
        } elseif {$section ne "" && [regexp {^"capacitance": } $line]} {
            lset points end [dict replace [lindex $points end] output 1]
        } elseif {$section ne "" && [regexp {^\]} $line]} {
            dict set path $section $points
            set section ""
        } elseif {[regexp {^"(data_arrival_time|crpr|slack)": ([-0-9.e+]+),?$} $line -> key value]} {
            dict set path $key [expr {$value * 1e12}]
            if {$key eq "slack"} {
                foreach key {source_clock_path source_path target_clock_path data_arrival_time crpr} {
                    if {![dict exists $path $key]} {
                        fail "a hold path to [dict get $path endpoint] has no $key"
                    }
                }
                if {![llength [dict get $path source_clock_path]] || ![llength [dict get $path target_clock_path]]} {
                    fail "a hold path to [dict get $path endpoint] has an empty clock path"
                }
                dict set path startpoint $start
                dict set paths [dict get $path endpoint] $path
            }
        }
    }
    return $paths
}

proc measure {stage} {
    global endpoints endpoint_count results
    foreach scene {fast slow} {
        with_output_to_variable text {report_checks -path_delay min -scene $scene -to $endpoints \
            -group_path_count [expr {$endpoint_count + 10}] -endpoint_path_count 1 -format json}
        set paths [read_paths $text]
        if {[dict size $paths] != $endpoint_count} {
            fail "$stage at $scene: read [dict size $paths] hold paths for $endpoint_count endpoints"
        }
        dict set results $stage $scene $paths
    }
}

proc clock_arrival {path side} {
    dict get [lindex [dict get $path $side] end] arrival
}

# Wire delay into each load pin of a clock path, by net
proc wire_delays {path side} {
    set delays {}
    set previous ""
    foreach point [dict get $path $side] {
        if {![dict get $point output] && $previous ne "" && [dict get $point net] ne ""} {
            dict lappend delays [dict get $point net] \
                [list [expr {[dict get $point arrival] - [dict get $previous arrival]}] [dict get $point arrival]]
        }
        set previous $point
    }
    return $delays
}

# Layers and wire values of nets
# Total capacitance and resistance of a net come from the SPEF of the estimate, lengths by layer from the
# global route.
proc spef_values {file nets} {
    set channel [open $file]
    set names {}
    set values {}
    set net ""
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET (\S+) ([-0-9.eE+]+)} $line -> key capacitance]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : ""}]
            if {$net ne ""} {
                dict set values $net [list [expr {$capacitance * 1e3}] 0.0]
            }
            set section ""
        } elseif {$net eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            if {[lsearch -exact $nets $name] >= 0} {
                dict set names $key $name
            }
        } elseif {$net ne ""} {
            if {[string match {\*RES*} $line]} {
                set section res
            } elseif {[string match {\*END*} $line]} {
                set net ""
            } elseif {$section eq "res" && [llength $line] == 4} {
                lassign [dict get $values $net] capacitance resistance
                dict set values $net [list $capacitance [expr {$resistance + [lindex $line 3]}]]
            }
        }
    }
    close $channel
    # A net that the estimate gave no wire, such as a clock gate's output beside its buffer, has no entry.
    if {![dict size $values]} {
        fail "none of the clock nets are in $file"
    }
    foreach name $nets {
        if {![dict exists $values $name]} {
            dict set values $name {0.0 0.0}
        }
    }
    return $values
}

proc route_layers {net} {
    with_output_to_variable text {report_wire_length -net [list $net] -global_route -verbose}
    if {![regexp {global route wire length: ([0-9.]+) ?um} $text -> total]} {
        fail "no global route length for $net"
    }
    if {$total == 0} {
        return "within one gcell"
    }
    set layers {}
    foreach {match layer length} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $text] {
        dict incr layers $layer 0
        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
    if {![dict size $layers]} {
        fail "no global route length by layer for $net"
    }
    set words {}
    foreach layer [lsort [dict keys $layers]] {
        lappend words [format "%s %.0f" $layer [dict get $layers $layer]]
    }
    join $words ", "
}

# Tree stage
estimate_parasitics -placement -spef_file $work_dir/tree.spef
measure tree

# Global route as the flow routes, with no repair
if {$fix_file ne "none"} {
    source $fix_file
}
foreach {name value} {MIN_ROUTING_LAYER M2 MIN_CLK_ROUTING_LAYER M4 MAX_ROUTING_LAYER M7} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
estimate_parasitics -global_routing -spef_file $work_dir/route.spef
measure route

# Statistics
proc quantiles {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set words {}
    foreach share {0 0.1 0.5 0.9 1} {
        lappend words [format "%7.2f" [lindex $values [expr {min($count - 1, int($share * $count))}]]]
    }
    join $words " "
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc group_of {endpoint} {
    expr {[string match *penalty_q* $endpoint] ? "penalty_q" : "snapshot"}
}

set out [open $report_file w]
puts $out "Hold at the D pins of u_config's penalty_q and snapshot registers"
puts $out "Layout: $database"
puts $out "Tree: estimate_parasitics -placement. Route: global_route (M2-M7, fastroute.tcl), -global_routing, no repair."
if {$fix_file ne "none"} {
    puts $out "Sourced before the global route: $fix_file"
}
puts $out "Times in ps, margin $margin ps"
puts $out ""

# Counts
puts $out [format "%-6s %-10s %5s %12s %12s %14s %14s %12s %12s" scene group ends \
    "tree<margin" "route<margin" "tree worst" "route worst" "tree median" "route median"]
foreach scene {fast slow} {
    foreach group {penalty_q snapshot} {
        set counts {0 0}
        set slacks {{} {}}
        foreach endpoint [dict keys [dict get $results tree $scene]] {
            if {[group_of $endpoint] ne $group} continue
            foreach stage {tree route} index {0 1} {
                set slack [dict get $results $stage $scene $endpoint slack]
                lset slacks $index end+1 $slack
                if {$slack < $margin} {
                    lset counts $index [expr {[lindex $counts $index] + 1}]
                }
            }
        }
        puts $out [format "%-6s %-10s %5d %12d %12d %14.2f %14.2f %12.2f %12.2f" $scene $group \
            [llength [lindex $slacks 0]] {*}$counts \
            [tcl::mathfunc::min {*}[lindex $slacks 0]] [tcl::mathfunc::min {*}[lindex $slacks 1]] \
            [median [lindex $slacks 0]] [median [lindex $slacks 1]]]
    }
}
puts $out ""

# Changes from tree to route
puts $out "Change from tree to route over all ends: min, 10%, median, 90%, max"
foreach scene {fast slow} {
    foreach group {penalty_q snapshot} {
        set changes [dict create]
        foreach endpoint [dict keys [dict get $results tree $scene]] {
            if {[group_of $endpoint] ne $group} continue
            set before [dict get $results tree $scene $endpoint]
            set after [dict get $results route $scene $endpoint]
            foreach stage {before after} {
                set path [set $stage]
                set launch($stage) [clock_arrival $path source_clock_path]
                set capture($stage) [clock_arrival $path target_clock_path]
                set data($stage) [expr {[dict get $path data_arrival_time] - $launch($stage)}]
            }
            dict lappend changes "launch clock" [expr {$launch(after) - $launch(before)}]
            dict lappend changes "capture clock" [expr {$capture(after) - $capture(before)}]
            dict lappend changes "data delay" [expr {$data(after) - $data(before)}]
            dict lappend changes "crpr" [expr {[dict get $after crpr] - [dict get $before crpr]}]
            dict lappend changes "slack" [expr {[dict get $after slack] - [dict get $before slack]}]
        }
        foreach {name values} $changes {
            puts $out [format "  %-4s %-10s %-14s %s" $scene $group $name [quantiles $values]]
        }
    }
}
puts $out ""

# Worst paths
puts $out "Worst ends at fast after the global route"
puts $out [format "%-46s %-46s %15s %15s %15s %15s" endpoint startpoint "launch clock" "capture clock" \
    "data arrival" "slack"]
set ranked [lsort -real -index 1 [lmap endpoint [dict keys [dict get $results route fast]] {
    list $endpoint [dict get $results route fast $endpoint slack]
}]]
foreach entry [lrange $ranked 0 11] {
    set endpoint [lindex $entry 0]
    set before [dict get $results tree fast $endpoint]
    set after [dict get $results route fast $endpoint]
    set start [regsub {/Q[N]?$} [dict get $after startpoint] ""]
    puts $out [format "%-46s %-46s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.2f %7.2f" \
        [regsub {^u_config\.} $endpoint ""] [regsub {^u_config\.} $start ""] \
        [clock_arrival $before source_clock_path] [clock_arrival $after source_clock_path] \
        [clock_arrival $before target_clock_path] [clock_arrival $after target_clock_path] \
        [dict get $before data_arrival_time] [dict get $after data_arrival_time] \
        [dict get $before slack] [dict get $after slack]]
}
puts $out "  (each pair: tree, route)"
puts $out ""

# Clock nets on the paths at fast
set net_delays [dict create]
foreach endpoint [dict keys [dict get $results tree fast]] {
    foreach side {source_clock_path target_clock_path} {
        set before [wire_delays [dict get $results tree fast $endpoint] $side]
        set after [wire_delays [dict get $results route fast $endpoint] $side]
        dict for {net delays} $before {
            if {![dict exists $after $net]} continue
            foreach delay $delays later [dict get $after $net] {
                dict lappend net_delays $net [list [lindex $delay 0] [lindex $later 0] $side \
                    [expr {[lindex $later 1] - [lindex $delay 1]}]]
            }
        }
    }
}
set nets [lsort -integer -decreasing -index 1 [lmap net [dict keys $net_delays] {
    list $net [llength [dict get $net_delays $net]]
}]]
set shown [lmap entry [lrange $nets 0 29] {lindex $entry 0}]
set leaves [lsearch -all -inline -glob [dict keys $net_delays] clknet_leaf_*_u_config_*]
set shown [lsort -unique [concat $shown $leaves]]
set tree_values [spef_values [lindex [glob $work_dir/tree*fast*.spef] 0] $shown]
set route_values [spef_values [lindex [glob $work_dir/route*fast*.spef] 0] $shown]
puts $out "Clock nets on the most paths at fast: wire delay into their loads on the paths and change of arrival"
puts $out "there (medians, ps), total C (fF) and R (ohm) of the estimate, length by layer (um) of the global route"
puts $out [format "%-36s %6s %5s %8s %8s %8s %7s %7s %7s %7s  %s" net paths side "tree" "route" "arrival" \
    "C tree" "C route" "R tree" "R route" "global route um by layer"]
foreach entry [lrange $nets 0 29] {
    lassign $entry net count
    set sides {}
    foreach sample [dict get $net_delays $net] {
        dict set sides [expr {[lindex $sample 2] eq "source_clock_path" ? "L" : "C"}] 1
    }
    puts $out [format "%-36s %6d %5s %8.2f %8.2f %+8.2f %7.1f %7.1f %7.0f %7.0f  %s" $net $count \
        [join [lsort [dict keys $sides]] ""] \
        [median [lmap sample [dict get $net_delays $net] {lindex $sample 0}]] \
        [median [lmap sample [dict get $net_delays $net] {lindex $sample 1}]] \
        [median [lmap sample [dict get $net_delays $net] {lindex $sample 3}]] \
        [lindex [dict get $tree_values $net] 0] [lindex [dict get $route_values $net] 0] \
        [lindex [dict get $tree_values $net] 1] [lindex [dict get $route_values $net] 1] [route_layers $net]]
}

# Leaf nets of the copies' registers, summed
set totals [dict create c_tree 0 r_tree 0 c_route 0 r_route 0]
set samples {}
foreach net $leaves {
    foreach key {c_tree r_tree} value [dict get $tree_values $net] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    foreach key {c_route r_route} value [dict get $route_values $net] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    with_output_to_variable text {report_wire_length -net [list $net] -global_route -verbose}
    foreach {match layer length} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $text] {
        dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0) + $length}]
    }
    lappend samples {*}[dict get $net_delays $net]
}
if {[llength $leaves]} {
    set layers [lmap layer {M2 M3 M4 M5 M6 M7} {
        format "%s %.0f" $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]
    }]
    puts $out [format "%d leaf nets of the copies: C %.0f to %.0f fF, R %.0f to %.0f ohm in all, wire delay %.2f to %.2f ps\
        and arrival %+.2f ps (medians), um by layer: %s" [llength $leaves] [dict get $totals c_tree] \
        [dict get $totals c_route] [dict get $totals r_tree] [dict get $totals r_route] \
        [median [lmap sample $samples {lindex $sample 0}]] [median [lmap sample $samples {lindex $sample 1}]] \
        [median [lmap sample $samples {lindex $sample 3}]] [join $layers ", "]]
}
puts $out ""

# Data nets of the worst ends
puts $out "Data nets of the 12 worst ends at fast after the global route"
foreach entry [lrange $ranked 0 11] {
    set path [dict get $results route fast [lindex $entry 0]]
    foreach point [dict get $path source_path] {
        if {[dict get $point output] || [dict get $point net] eq ""} continue
        puts $out [format "  %-40s %s" [dict get $point net] [route_layers [dict get $point net]]]
    }
}
puts $out ""

# Hold repair on the global route
# One repair at the end of the run, with the flow's options (HOLD_TRACE_REPAIR=flow) or none (stock).
proc copy_hold_cells {before} {
    set cells 0
    set copy_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr cells
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
                }
            }
        }
        if {[llength $loads] && ![llength [lsearch -all -inline -not -regexp $loads \
                {^u_config\.g_copy\[[0-9]+\]\.(penalty_q|snapshot)\[[0-9]+\][^/]*/D$}]]} {
            incr copy_cells
        }
    }
    list $cells $copy_cells
}

if {$trials} {
    set repair [setting HOLD_TRACE_REPAIR flow]
    if {$repair eq "flow"} {
        set options [setting HOLD_REPAIR_ARGS]
    } elseif {$repair eq "stock"} {
        set options {}
    } else {
        fail "HOLD_TRACE_REPAIR is $repair, not flow or stock"
    }
    puts $out "Hold repair after the global route, margin $margin ps, $repair options"
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [$inst getName] 1
    }
    set under 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        incr under
    }
    puts $out "  ends of the whole block under the margin at either corner: $under"
    repair_timing -hold -hold_margin $margin {*}$options
    lassign [copy_hold_cells $instances] cells copy_cells
    puts $out [format "  %5d cells, %5d of them on copy D pins alone" $cells $copy_cells]
    puts $out ""
}
close $out

set channel [open $report_file]
puts [read $channel]
close $channel
puts "Hold trace: done, $endpoint_count ends at each stage and corner"
