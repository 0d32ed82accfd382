# Scan chains stitched again by clock net, once the tree stands

set block [ord::get_db_block]
set chain_count 8

source [file join [file dirname [info script]] buffer_walk.tcl]

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Cells between a scan input and the flop or port that feeds it
proc feed_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# Chains as stitched at placement
# Each chain keeps the net behind its scan_in buffer and its scan_out buffer. Every scan flop must be on
# exactly one chain.
set start_nets {}
set out_buffers {}
set old_lengths {}
set on_chain {}
set old_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set start ""
    foreach load [loads_through_buffers $net 0] {
        set iterm [lindex $load 0]
        if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
            if {$start ne ""} {
                utl::error FLW 911 "Scan order: scan_in\[$chain\] reaches more than one scan input"
            }
            set start $iterm
        }
    }
    if {$start eq ""} {
        utl::error FLW 912 "Scan order: scan_in\[$chain\] reaches no scan flop, the chains are not stitched"
    }
    lappend start_nets [$start getNet]
    lappend old_cells {*}[feed_cells $start]

    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$out_buffer eq "NULL"} {
        utl::error FLW 913 "Scan order: no scan_out_buffer_$chain"
    }
    lappend out_buffers $out_buffer
    lappend old_cells {*}[feed_cells [$out_buffer findITerm A]]

    set inst [$start getInst]
    set length 0
    while {$inst ne ""} {
        if {[dict exists $on_chain [$inst getName]]} {
            utl::error FLW 914 "Scan order: [$inst getName] is on a chain twice"
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set next ""
        foreach load [loads_through_buffers [[$inst findITerm QN] getNet] 0] {
            set iterm [lindex $load 0]
            if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
                set next [$iterm getInst]
                lappend old_cells {*}[feed_cells $iterm]
            }
        }
        set inst $next
    }
    lappend old_lengths $length
}

set flops {}
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        lappend flops $inst
        if {![dict exists $on_chain [$inst getName]]} {
            utl::error FLW 915 "Scan order: [$inst getName] is on no chain"
        }
    }
}
set flop_total [llength $flops]

# Reset synchronizer first stages, which must not end a chain
set first_stages [reset_first_stages $block]

# Clock nets and their arrival at FF
# One flop stands for its net, since the leaf wire differs by a fraction of a ps between its pins.
lassign [scan_origin $block] origin_x origin_y
set groups {}
foreach inst $flops {
    lassign [inst_centre $inst] x y
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $inst $x $y [expr {atan2($y - $origin_y, $x - $origin_x)}]]
}
set arrival {}
dict for {net members} $groups {
    dict set arrival $net [rise_latency [[lindex $members 0 0] getName]/CLK fast]
}

proc centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

proc group_angle {members origin_x origin_y} {
    lassign [centroid $members] x y
    expr {atan2($y - $origin_y, $x - $origin_x)}
}

# Wedges
# Nets are taken by angle from the pins, west to east, and each wedge takes exactly the length that the
# first stitch gave. A net at a wedge's edge is split by its flops' angles.
set ordered {}
dict for {net members} $groups {
    lappend ordered [list [group_angle $members $origin_x $origin_y] $net \
        [lsort -real -decreasing -index 3 $members]]
}
set ordered [lsort -real -decreasing -index 0 $ordered]
set wedges {}
set wedge {}
set room [lindex $old_lengths 0]
foreach entry $ordered {
    lassign $entry angle net members
    while {[llength $members] > 0} {
        if {$room == 0} {
            utl::error FLW 916 "Scan order: more scan flops than the chains held at placement"
        }
        set taken [expr {min($room, [llength $members])}]
        lappend wedge [list $net [lrange $members 0 $taken-1]]
        set members [lrange $members $taken end]
        set room [expr {$room - $taken}]
        if {$room == 0} {
            lappend wedges $wedge
            set wedge {}
            set room [lindex $old_lengths [llength $wedges]]
            if {$room eq ""} {
                set room 0
            }
        }
    }
}
if {[llength $wedges] != $chain_count || [llength $wedge] != 0} {
    utl::error FLW 918 "Scan order: the nets fill [llength $wedges] wedges, not $chain_count"
}

# Walk of a wedge
# Rings are twice the nets' mean spacing wide. In a ring the next net is the nearest, where each ps by
# which its clock arrives after the current net's counts as a micrometre more. A hop towards an earlier
# clock gains hold slack, and one towards a later clock needs delay cells once the difference passes a few
# ps.
set ring_width [expr {2.0 * sqrt([free_core_area $block] / [dict size $groups])}]
set late_weight [ord::microns_to_dbu 1.0]

proc nearest_member {members x y} {
    set best ""
    foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc gap {path i j} {
    expr {abs([lindex $path $i 1] - [lindex $path $j 1]) + abs([lindex $path $i 2] - [lindex $path $j 2])}
}

# Nearest-neighbour path from the entry point, shortened by reversing sections while that gains
proc net_path {members x y} {
    set path [list [list entry $x $y]]
    while {[llength $members] > 0} {
        lassign [nearest_member $members $x $y] member
        lappend path $member
        set members [lsearch -all -inline -not -exact $members $member]
        lassign $member inst x y
    }
    set last [expr {[llength $path] - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [gap $path [expr {$i - 1}] $i]
                set after [gap $path [expr {$i - 1}] $j]
                if {$j < $last} {
                    set before [expr {$before + [gap $path $j [expr {$j + 1}]]}]
                    set after [expr {$after + [gap $path $i [expr {$j + 1}]]}]
                }
                if {$after < $before - 1} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
    }
    lrange $path 1 end
}

proc walk_half {parts outward x y latest arrival geometry} {
    lassign $geometry origin_x origin_y ring_width late_weight
    set rings {}
    foreach part $parts {
        lassign [centroid [lindex $part 1]] part_x part_y
        set ring [expr {int(hypot($part_x - $origin_x, $part_y - $origin_y) / $ring_width)}]
        dict lappend rings $ring $part
    }
    set ring_order [lsort -integer [dict keys $rings]]
    if {!$outward} {
        set ring_order [lreverse $ring_order]
    }
    set order {}
    foreach ring $ring_order {
        set left [dict get $rings $ring]
        while {[llength $left] > 0} {
            set best ""
            foreach part $left {
                lassign $part net members
                lassign [nearest_member $members $x $y] member distance
                set late [expr {$latest eq "" ? 0.0 : max(0.0, [dict get $arrival $net] - $latest)}]
                set cost [expr {$distance + $late_weight * $late}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $part
                    set best_cost $cost
                }
            }
            set left [lsearch -all -inline -not -exact $left $best]
            lassign $best net members
            set path [net_path $members $x $y]
            lappend order {*}[lmap member $path {lindex $member 0}]
            lassign [lindex $path end] inst x y
            set latest [dict get $arrival $net]
        }
    }
    list $order $x $y $latest
}

set chains {}
foreach wedge $wedges {
    set total 0
    foreach part $wedge {
        incr total [llength [lindex $part 1]]
    }
    set west {}
    set east {}
    set count 0
    foreach part $wedge {
        if {$count < $total / 2} {
            lappend west $part
        } else {
            lappend east $part
        }
        incr count [llength [lindex $part 1]]
    }
    set geometry [list $origin_x $origin_y $ring_width $late_weight]
    lassign [walk_half $west 1 $origin_x $origin_y "" $arrival $geometry] order x y latest
    lassign [walk_half $east 0 $x $y $latest $arrival $geometry] tail
    lappend order {*}$tail

    # A first stage that would end the chain moves one place in.
    if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# Stitch
set chain 0
foreach order $chains {
    set previous [lindex $start_nets $chain]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set buffer_input [[lindex $out_buffers $chain] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    incr chain
}

# Buffers that fed only the old scan inputs
set removed 0
foreach inst $old_cells {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [buffer_walk $output 0]] > 0} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [$output getBTermCount] == 0} {
        odb::dbNet_destroy $output
    }
    incr removed
}

# Summary
set out [open $::env(REPORTS_DIR)/4_scan_order.txt w]
set totals {0 0 0 0.0}
set chain 0
foreach order $chains {
    set hops 0
    set late_hops 0
    set length 0.0
    set prior ""
    foreach inst $order {
        set net [[[$inst findITerm CLK] getNet] getName]
        lassign [inst_centre $inst] x y
        if {$prior ne ""} {
            lassign $prior prior_net prior_x prior_y
            set length [expr {$length + abs($x - $prior_x) + abs($y - $prior_y)}]
            if {$net ne $prior_net} {
                incr hops
                if {[dict get $arrival $net] > [dict get $arrival $prior_net]} {
                    incr late_hops
                }
            }
        }
        set prior [list $net $x $y]
    }
    set line [format "Scan order: chain %d, %d flops (%d at placement), %d hops between clock nets,\
        %d of them to a later clock, %.1f um between flops" $chain [llength $order] \
        [lindex $old_lengths $chain] $hops $late_hops [ord::dbu_to_microns [expr {round($length)}]]]
    puts $out $line
    puts $line
    set totals [list [expr {[lindex $totals 0] + [llength $order]}] [expr {[lindex $totals 1] + $hops}] \
        [expr {[lindex $totals 2] + $late_hops}] [expr {[lindex $totals 3] + $length}]]
    incr chain
}
lassign $totals flop_count hops late_hops length
if {$flop_count != $flop_total} {
    utl::error FLW 917 "Scan order: the chains hold $flop_count of $flop_total scan flops"
}
set line [format "Scan order: %d flops on %d clock nets, %d hops between nets, %d of them to a later clock,\
    %.1f um between flops, %d buffers of the first stitch removed" $flop_total [dict size $groups] $hops \
    $late_hops [ord::dbu_to_microns [expr {round($length)}]] $removed]
puts $out $line
puts $line
close $out
