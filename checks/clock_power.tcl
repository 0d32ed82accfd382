# Clock network by level, leaf nets, clock gates and the clock power split, at the typical corner

set run $::env(CLOCK_POWER_RUN)
set report_file $::env(CLOCK_POWER_REPORT)
set stage_db [expr {[info exists ::env(CLOCK_POWER_DB)] ? $::env(CLOCK_POWER_DB) : ""}]
set supply 0.7
set tolerance_mw 0.0005

proc need {path} {
    if {![file exists $path]} {
        error "missing input $path"
    }
    return $path
}

# Layout and views
# A routed layout is the sign-off run's own DEF with its extracted parasitics. A stage database is
# estimated from placement as the flow does, with the workload activity of the run.
set libraries [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $libraries] != 15} {
    error "expected 15 typical-corner cell libraries, found [llength $libraries]"
}
foreach library [concat $libraries [lsort [glob [need $run/power]/macro*.lib]]] {
    read_liberty $library
}
if {$stage_db eq ""} {
    foreach lef $::env(CLOCK_POWER_LEFS) {
        read_lef [need $lef]
    }
    set layout [need $run/layout/final.def]
    read_def $layout
    read_spef [need $run/parasitics/TT.spef]
    set parasitics "extracted parasitics of the run"
} else {
    set layout [need $stage_db]
    read_db $layout
    source [need $::env(CLOCK_POWER_RC)]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need $run/power/ports.sdc]

# Workload activity of the run, by pin name with dots for the hierarchy
set activity [dict create]
set file [open [need $run/activity/activity.tcl]]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$} $line match name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {[dict size $activity] == 0} {
    error "no activity lines in $run/activity/activity.tcl"
}

proc activity_of {pin_name} {
    set key [string map {/ . \\ {}} $pin_name]
    if {![dict exists $::activity $key]} {
        error "no workload activity for $pin_name"
    }
    dict get $::activity $key
}

proc known_activity {pin_name} {
    dict exists $::activity [string map {/ . \\ {}} $pin_name]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock network from the port: buffers and clock gates by level
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match ICG* $master]} { return gate }
    if {[string match BUF* $master] || [string match INV* $master]} {
        if {[string match sram_clock* [$inst getName]]} { return sram }
        return buffer
    }
    if {[string match SDF* $master] || [string match DFF* $master]} { return register }
    return other
}

set levels [dict create]
set gated [dict create]
set network {}
# Each buffer toggles as the port or the clock gate ahead of it, which the run's activity gives.
set sources [dict create]
set queue [list [list [[$block findBTerm core_clk] getNet] 0 0 [activity_of core_clk]]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net level behind_gate source
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set kind [cell_kind $inst]
        if {$kind ni {buffer gate sram}} continue
        # A clock gate's enable pin is no clock input.
        if {$kind eq "gate" && [[$load getMTerm] getName] ne "CLK"} continue
        set name [$inst getName]
        if {[dict exists $levels $name]} continue
        dict set levels $name [expr {$level + 1}]
        dict set gated $name $behind_gate
        dict set sources $name $source
        lappend network $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set next $source
                if {$kind eq "gate"} {
                    set next [activity_of $name/[[$output getMTerm] getName]]
                }
                lappend queue [list [$output getNet] [expr {$level + 1}] [expr {$behind_gate || $kind eq "gate"}] $next]
            }
        }
    }
}

# Loads of each clock net by kind, with pin and wire capacitance from the extracted parasitics
proc net_loads {net_name} {
    with_output_to_variable text [list report_net -digits 6 [get_nets $net_name]]
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $text match wire]} {
        error "no wire capacitance in the report of $net_name"
    }
    set loads {}
    set in_loads 0
    foreach line [split $text \n] {
        if {[string match "Load pins*" $line]} { set in_loads 1; continue }
        if {!$in_loads || [string trim $line] eq ""} continue
        if {![regexp {^ (\S+) input \((\S+)\) ([0-9.]+)(?:-([0-9.]+))?(?: |$)} $line match pin master low high]} {
            error "unparsed load line of $net_name: $line"
        }
        lappend loads [list $pin $master [expr {$high eq "" ? $low : $high}]]
    }
    list $wire $loads
}

proc load_kind {pin master} {
    if {[string match ICG* $master]} {
        return [expr {[string match */CLK $pin] ? "gate" : "other"}]
    }
    if {[string match fake* $master]} { return macro }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        return [expr {[string match */CLK $pin] ? "register" : "other"}]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        set inst [[ord::get_db_block] findInst [file dirname $pin]]
        if {$inst ne "NULL" && [string match sram_clock* [$inst getName]]} { return sram }
        return buffer
    }
    return other
}

# Activity on every pin of the network, so the power is the workload's
# A clock pin and a buffer's output take their source's activity, and a gate's enable and output the
# run's. Where the run has the pin, both must agree, so a tree that the walk misreads fails here.
foreach inst $network {
    set name [$inst getName]
    set kind [cell_kind $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "gate" && $pin ne "CLK"} {
            set value [activity_of $name/$pin]
        } else {
            set value [dict get $sources $name]
        }
        if {[known_activity $name/$pin]} {
            lassign [activity_of $name/$pin] density duty
            if {abs($density - [lindex $value 0]) > 0.001 * $density + 1.0} {
                error "activity of $name/$pin: $density from the run, [lindex $value 0] from its source"
            }
        }
        lassign $value density duty
        set_power_activity -pins [get_pins $name/$pin] -density [expr {$density * 1e-9}] -duty $duty
    }
}

# Power and loads of each cell
set split [dict create]
foreach part {gates gate_pins sram register_pins buffer_internal buffer_pins trunk_wire leaf_wire other_pins} {
    dict set split $part 0.0
}
set rows {}
set leaf_rows {}
set checked_mw 0.0
set reported_mw 0.0
foreach inst $network {
    set name [$inst getName]
    set kind [cell_kind $inst]
    lassign [sta::instance_power [get_cells $name] [sta::cmd_scene]] internal switching leakage total
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} {
        error "clock cell $name drives no net"
    }
    set net_name [$output getName]
    lassign [net_loads $net_name] wire loads
    set density [lindex [dict get $sources $name] 0]
    set duty [lindex [dict get $sources $name] 1]
    if {$kind eq "gate"} {
        lassign [activity_of $name/GCLK] density duty
    }
    # Switching power is half C V^2 per transition, on the net's largest total capacitance.
    set per_pf [expr {0.5 * $supply * $supply * $density * 1e-12 * 1e3}]
    set by_kind [dict create register 0.0 gate 0.0 buffer 0.0 sram 0.0 macro 0.0 other 0.0]
    set registers 0
    set xs {}
    set ys {}
    foreach load $loads {
        lassign $load pin master cap
        set load_kind [load_kind $pin $master]
        dict set by_kind $load_kind [expr {[dict get $by_kind $load_kind] + $cap}]
        if {$load_kind eq "register"} { incr registers }
        set load_inst [$block findInst [file dirname $pin]]
        if {$load_inst ne "NULL"} {
            lassign [$load_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set pins_pf [tcl::mathop::+ {*}[dict values $by_kind]]
    set computed_mw [expr {$per_pf * ($wire + $pins_pf)}]
    set switching_mw [expr {$switching * 1e3}]
    if {abs($computed_mw - $switching_mw) > 0.01 * $switching_mw + 1e-7} {
        error [format "switching of %s: %.6f mW from its loads, %.6f mW reported" $name $computed_mw $switching_mw]
    }
    set own_mw [expr {($internal + $leakage) * 1e3}]
    set wire_mw [expr {$per_pf * $wire}]
    set pin_mw [dict map {load_kind cap} $by_kind {expr {$per_pf * $cap}}]
    set leaf [expr {$registers > 0}]

    # Parts of the split
    switch $kind {
        gate {
            dict set split gates [expr {[dict get $split gates] + $own_mw + $switching_mw}]
        }
        sram {
            dict set split sram [expr {[dict get $split sram] + $own_mw + $switching_mw}]
        }
        buffer {
            dict set split buffer_internal [expr {[dict get $split buffer_internal] + $own_mw}]
            dict set split gate_pins [expr {[dict get $split gate_pins] + [dict get $pin_mw gate]}]
            dict set split register_pins [expr {[dict get $split register_pins] + [dict get $pin_mw register]}]
            dict set split buffer_pins [expr {[dict get $split buffer_pins] + [dict get $pin_mw buffer]}]
            dict set split sram [expr {[dict get $split sram] + [dict get $pin_mw sram] + [dict get $pin_mw macro]}]
            dict set split other_pins [expr {[dict get $split other_pins] + [dict get $pin_mw other]}]
            set part [expr {$leaf ? "leaf_wire" : "trunk_wire"}]
            dict set split $part [expr {[dict get $split $part] + $wire_mw}]
        }
    }
    set checked_mw [expr {$checked_mw + $own_mw + $switching_mw}]
    set reported_mw [expr {$reported_mw + $total * 1e3}]

    set span [expr {[llength $xs] ? ((([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)) : 0.0}]
    set wire_length [expr {[$output getWire] ne "NULL" ? [[$output getWire] getLength] / double($dbu) : 0.0}]
    lappend rows [list $name [[$inst getMaster] getName] $kind [dict get $levels $name] [dict get $gated $name] \
        [llength $loads] $registers $wire $pins_pf $span $wire_length $density $duty \
        [expr {$internal * 1e3}] $switching_mw [expr {$leakage * 1e3}]]
}
if {abs($checked_mw - $reported_mw) > $tolerance_mw} {
    error [format "clock cells: parts sum to %.4f mW, the instances report %.4f mW" $checked_mw $reported_mw]
}

# Clock gates: registers reached below each one, and its enable's duty on the workload
proc registers_below {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set kind [cell_kind [$load getInst]]
            if {$kind eq "register" && [[$load getMTerm] getName] eq "CLK"} { incr count }
            if {$kind eq "buffer"} { incr count [registers_below [$load getInst]] }
        }
    }
    return $count
}
set gate_rows {}
foreach inst $network {
    if {[cell_kind $inst] ne "gate"} continue
    set name [$inst getName]
    lassign [activity_of $name/ENA] density duty
    lappend gate_rows [list $name [registers_below $inst] $duty]
}

# Report
set out [open $report_file w]
proc say {line} {
    puts $::out $line
    puts $line
}
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} { return 0.0 }
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

say "Clock network of $layout on the $parasitics, with the workload activity of $run, at the typical corner"
say ""
say "Tree by level (buffers, with those that drive a single buffer or gate in parentheses, and clock gates)"
set masters [lsort -unique [lmap row $rows {expr {[lindex $row 2] eq "buffer" ? [lindex $row 1] : [continue]}}]]
say [format "%-6s %s %8s %8s" level [join [lmap master $masters {format %14s [string map {_ASAP7_75t_L ""} $master]}] ""] gates sram]
set deepest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
for {set level 1} {$level <= $deepest} {incr level} {
    set cells {}
    foreach master $masters {
        set all 0
        set single 0
        foreach row $rows {
            lassign $row name cell kind row_level behind loads registers
            if {$row_level != $level || $cell ne $master || $kind ne "buffer"} continue
            incr all
            if {$loads == 1 && $registers == 0} { incr single }
        }
        lappend cells [format "%14s" "$all ($single)"]
    }
    set gates [llength [lmap row $rows {expr {[lindex $row 3] == $level && [lindex $row 2] eq "gate" ? 1 : [continue]}}]]
    set srams [llength [lmap row $rows {expr {[lindex $row 3] == $level && [lindex $row 2] eq "sram" ? 1 : [continue]}}]]
    say [format "%-6d %s %8d %8d" $level [join $cells ""] $gates $srams]
}
set buffers [lmap row $rows {expr {[lindex $row 2] eq "buffer" ? $row : [continue]}}]
set singles [llength [lmap row $buffers {expr {[lindex $row 5] == 1 && [lindex $row 6] == 0 ? 1 : [continue]}}]]
say [format "buffers %d, of them %d behind a clock gate, %d driving a single buffer or gate" \
    [llength $buffers] [llength [lmap row $buffers {expr {[lindex $row 4] ? 1 : [continue]}}]] $singles]
say ""

set leaves [lmap row $rows {expr {[lindex $row 6] > 0 ? $row : [continue]}}]
say "Leaf nets (nets with register clock pins), by driver kind"
foreach kind {buffer gate} {
    set group [lmap row $leaves {expr {[lindex $row 2] eq $kind ? $row : [continue]}}]
    if {![llength $group]} continue
    set fanouts [lmap row $group {lindex $row 6}]
    set spans [lmap row $group {lindex $row 9}]
    set lengths [lmap row $group {lindex $row 10}]
    set caps [lmap row $group {expr {1000.0 * ([lindex $row 7] + [lindex $row 8])}}]
    say [format "  %-7s %4d nets: registers median %.0f max %d; span (half perimeter) median %.1f max %.1f um;\
        wire median %.1f um, total %.0f um; load median %.1f max %.1f fF" $kind [llength $group] \
        [median $fanouts] [tcl::mathfunc::max {*}$fanouts] [median $spans] [tcl::mathfunc::max {*}$spans] \
        [median $lengths] [tcl::mathop::+ {*}$lengths] [median $caps] [tcl::mathfunc::max {*}$caps]]
    set drivers [dict create]
    foreach row $group { dict incr drivers [lindex $row 1] }
    say "          drivers: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $drivers] {format "%s %d" [string map {_ASAP7_75t_L ""} $master] $count}] {, }]"
}
set trunk [lmap row $rows {expr {[lindex $row 6] == 0 && [lindex $row 2] eq "buffer" ? $row : [continue]}}]
say [format "  trunk   %4d nets: wire total %.0f um" [llength $trunk] [tcl::mathop::+ {*}[lmap row $trunk {lindex $row 10}]]]
say ""

say "Clock gates: registers below each gate and its enable's duty on the workload"
set sizes [lmap row $gate_rows {lindex $row 1}]
set duties [lmap row $gate_rows {lindex $row 2}]
set weighted [expr {[tcl::mathop::+ {*}[lmap row $gate_rows {expr {[lindex $row 1] * [lindex $row 2]}}]] / max(1.0, [tcl::mathop::+ {*}$sizes])}]
say [format "  %d gates, registers median %.0f max %d, %d registers in all; enable duty median %.3f, weighted by registers %.3f" \
    [llength $gate_rows] [median $sizes] [tcl::mathfunc::max {*}$sizes] [tcl::mathop::+ {*}$sizes] [median $duties] $weighted]
set units [dict create]
foreach row $gate_rows {
    lassign $row name size duty
    regexp {^(g_lane\[\d+\]\.u_lane|g_bank\[\d+\]\.u_bank|u_[a-z_]+|[^.]+)} [string map {\\ {}} $name] unit
    regsub {^g_lane\[\d+\]} $unit {g_lane[*]} unit
    regsub {^g_bank\[\d+\]} $unit {g_bank[*]} unit
    dict lappend units $unit [list $size $duty]
}
say [format "  %-20s %6s %10s %12s" unit gates registers "mean duty"]
foreach unit [lsort [dict keys $units]] {
    set entries [dict get $units $unit]
    set count [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {expr {[lindex $entry 0] * [lindex $entry 1]}}]] / max(1.0, $count)}]
    say [format "  %-20s %6d %10d %12.3f" $unit [llength $entries] $count $mean]
}
say ""

say "Clock power at the run's clock, mW"
set fixed [expr {[dict get $split gates] + [dict get $split gate_pins] + [dict get $split sram] + [dict get $split register_pins]}]
set reducible [expr {[dict get $split buffer_internal] + [dict get $split buffer_pins] + [dict get $split trunk_wire] + [dict get $split leaf_wire] + [dict get $split other_pins]}]
foreach {label part} {
    "clock gates, their own power and loads" gates
    "clock gates' clock pins" gate_pins
    "SRAM clock path (taps, buffers, macro pins)" sram
    "flip-flops' clock pins" register_pins
} {
    say [format "  fixed       %-46s %7.3f" $label [dict get $split $part]]
}
foreach {label part} {
    "buffers' own power (internal and leakage)" buffer_internal
    "buffers' input pins" buffer_pins
    "trunk wire" trunk_wire
    "leaf wire" leaf_wire
    "other pins on clock nets" other_pins
} {
    say [format "  reducible   %-46s %7.3f" $label [dict get $split $part]]
}
say [format "  fixed %.3f, reducible %.3f, clock network %.3f mW (instances report %.3f)" $fixed $reducible $checked_mw $reported_mw]
close $out

# Rows for later comparison
set table [open [file rootname $report_file].tsv w]
puts $table [join {instance cell kind level gated loads registers wire_pf pins_pf span_um wire_um density duty internal_mw switching_mw leakage_mw} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
