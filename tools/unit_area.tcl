# Cell area, cells and flip-flops by unit, from the flow's own synthesis

set gate_module $::env(UNIT_GATE_MODULE)
set flat_results $::env(UNIT_FLAT_RESULTS)
if {![file exists $flat_results]} {
    error "no flat synthesis results at $flat_results"
}

# Module instances
# Once synthesized, the queries see the netlist flat, so the instances are listed just before
# synthesize runs inside synth.tcl. Sourcing that script keeps every setting the same as the flow's.
set instances {}
rename synthesize flow_synthesize
proc synthesize {args} {
    foreach cell [get_cells -hierarchical -filter {is_hierarchical == true}] {
        regsub {(__[0-9a-f]+)?(\$v?[0-9]+)?$} [get_property $cell ref_name] {} module
        dict set ::instances [get_full_name $cell] $module
    }
    flow_synthesize {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
if {$gate_module ni [dict values $instances]} {
    error "no instance of $gate_module was found before synthesis"
}

proc read_results {file} {
    set results {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(cells|registers) ([0-9]+)$} $line -> key value]
            || [regexp {^(area) ([0-9.]+)$} $line -> key value]} {
            dict set results $key $value
        }
    }
    close $channel
    foreach key {cells registers area} {
        if {![dict exists $results $key]} {
            error "$file has no '$key' line"
        }
    }
    return $results
}

# Registers
# Macros have a clock pin, so they are counted apart from the flip-flops.
set flops {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set flops [get_full_name $cell] [get_property $cell ref_name]
    }
}

# Cells by unit
# A cell belongs to the clock gates if any level of its path is an instance of the gate module,
# else to the top-level instance it lies in. Generate indexes are folded, so the lanes form one row.
proc add {table keys cell_area flop} {
    upvar $table figures
    foreach {key value} [list cells 1 area $cell_area flops $flop] {
        set old [expr {[dict exists $figures {*}$keys $key] ? [dict get $figures {*}$keys $key] : 0}]
        dict set figures {*}$keys $key [expr {$old + $value}]
    }
}
set rows {}
set parts {}
set macro_count 0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set levels [lrange [split $name /] 0 end-1]
    if {[llength $levels] == 0} {
        set row "(top level)"
        set instance "(top level)"
    } else {
        set instance [lindex $levels 0]
        if {![dict exists $instances $instance]} {
            error "cell $name lies in no instance that was listed before synthesis"
        }
        regsub -all {\[[0-9]+\]} $instance {[*]} row
        set path ""
        foreach level $levels {
            set path [expr {$path eq "" ? $level : "$path/$level"}]
            if {[dict exists $instances $path] && [dict get $instances $path] eq $gate_module} {
                set row "(clock gates)"
                set instance $path
                break
            }
        }
    }
    set flop [dict exists $flops $name]
    add rows [list $row] $area $flop
    add parts [list $row $instance] $area $flop
}

# Scan swap
# The layout replaces each DFFHQN with its SDFH twin of the same drive, so the scan area is the
# difference of the two Liberty areas over every flip-flop.
set scan_area 0.0
set scan_types {}
dict for {name type} $flops {
    if {![regsub {^DFFHQN(x[0-9]+)_} $type {SDFH\1_} twin]} {
        error "flip-flop $name is a $type, which has no scan twin"
    }
    if {![dict exists $scan_types $type]} {
        set twin_cells [get_lib_cells */$twin]
        set plain_cells [get_lib_cells */$type]
        if {[llength $twin_cells] != 1 || [llength $plain_cells] != 1} {
            error "no single library cell $twin or $type"
        }
        dict set scan_types $type [list $twin [expr {[get_property [lindex $twin_cells 0] area] \
            - [get_property [lindex $plain_cells 0] area]}] 0]
    }
    lassign [dict get $scan_types $type] twin step count
    dict set scan_types $type [list $twin $step [incr count]]
    set scan_area [expr {$scan_area + $step}]
}

# Units by area, then the clock gates and the top level
set ranked {}
foreach row [dict keys $rows] {
    lappend ranked [list [string match (* $row] [dict get $rows $row area] $row]
}
set units [lmap entry [lsort -index 0 -integer [lsort -index 1 -real -decreasing $ranked]] {lindex $entry 2}]

# Totals against this run's own results
set total_cells 0
set total_area 0.0
set total_flops 0
foreach row $units {
    incr total_cells [dict get $rows $row cells]
    incr total_flops [dict get $rows $row flops]
    set total_area [expr {$total_area + [dict get $rows $row area]}]
}
set own [read_results $out/synth_results.txt]
set flat [read_results $flat_results]
if {$total_cells + $macro_count != [dict get $own cells]
    || $total_flops != [dict get $own registers]
    || abs($total_area + $macro_area - [dict get $own area]) > 0.01} {
    error [format "units add up to %d cells, %d flip-flops and %.3f um2 with the macros, against %s" \
        [expr {$total_cells + $macro_count}] $total_flops [expr {$total_area + $macro_area}] $own]
}

# Table
set report [open $out/unit_area.txt w]
puts $report "Standard cells by unit, synthesis at SS with the hierarchy kept, before the scan swap"
puts $report ""
puts $report [format "%-26s %-18s %9s %10s %6s %7s %10s" unit module instances "area um2" share cells flip-flops]
foreach row $units {
    set instance [lindex [dict keys [dict get $parts $row]] 0]
    set module [expr {$row eq "(clock gates)" ? $gate_module
        : [dict exists $instances $instance] ? [dict get $instances $instance] : "-"}]
    set area [dict get $rows $row area]
    puts $report [format "%-26s %-18s %9d %10.1f %5.1f%% %7d %10d" $row $module \
        [dict size [dict get $parts $row]] $area [expr {100.0 * $area / $total_area}] \
        [dict get $rows $row cells] [dict get $rows $row flops]]
}
puts $report [format "%-26s %-18s %9s %10.1f %5.1f%% %7d %10d" "standard cells" "" "" $total_area 100.0 \
    $total_cells $total_flops]
puts $report [format "%-26s %-18s %9s %10.1f" "scan swap (derived)" "" "" $scan_area]
puts $report [format "%-26s %-18s %9s %10.1f %6s %7d %10d" "standard cells with scan" "" "" \
    [expr {$total_area + $scan_area}] "" $total_cells $total_flops]
puts $report [format "%-26s %-18s %9d %10.1f" "macros (Liberty area)" "" $macro_count $macro_area]
puts $report ""
puts $report "The scan row is not synthesized. It is the Liberty area of each flip-flop's scan twin less its own:"
dict for {type entry} $scan_types {
    lassign $entry twin step count
    puts $report [format "  %6d x %s to %s, %+.5f um2 each" $count $type $twin $step]
}
puts $report ""
puts $report "Instances of the rows that hold more than one"
foreach row $units {
    if {[dict size [dict get $parts $row]] < 2 || $row eq "(clock gates)"} continue
    foreach instance [lsort -dictionary [dict keys [dict get $parts $row]]] {
        puts $report [format "  %-24s %10.1f %7d %10d" $instance [dict get $parts $row $instance area] \
            [dict get $parts $row $instance cells] [dict get $parts $row $instance flops]]
    }
}
puts $report ""
puts $report [format "This synthesis:  cells %d, registers %d, area %.3f um2 (macros included)" \
    [dict get $own cells] [dict get $own registers] [dict get $own area]]
puts $report [format "Flat synthesis:  cells %d, registers %d, area %.3f um2, from %s" \
    [dict get $flat cells] [dict get $flat registers] [dict get $flat area] $flat_results]
set differences [format "cells %+d, registers %+d, area %+.3f um2" \
    [expr {[dict get $own cells] - [dict get $flat cells]}] \
    [expr {[dict get $own registers] - [dict get $flat registers]}] \
    [expr {[dict get $own area] - [dict get $flat area]}]]
puts $report "Difference:      $differences"
close $report
write_netlist $out/$::env(SYNTH_TOP)_units.v

# Equal inputs give the same netlist, so any difference means the flat synthesis is of other inputs.
if {[dict get $own cells] != [dict get $flat cells] || [dict get $own registers] != [dict get $flat registers]
    || abs([dict get $own area] - [dict get $flat area]) > 0.0015} {
    error "this synthesis differs from the flat synthesis ($differences)"
}
