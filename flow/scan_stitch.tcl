# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set chain_count 8

source [file join [file dirname [info script]] buffer_walk.tcl]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
    utl::error FLW 901 "Scan stitch: only $flop_total scan flops, no chains can be made"
}

# Scan enable
# The port buffering has passed over scan_en, which the constraints hold constant, so it gets its
# buffer here. The placer and the repair build the tree behind it.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_input

# Every scan flop's SE and every clock gate's SE must follow scan_en without inversion.
set enabled_flops 0
set enabled_gates 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet] 0] {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    if {$inverted} {
        utl::error FLW 902 "Scan stitch: [[$iterm getInst] getName] gets scan_en inverted"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
        incr enabled_flops
    } elseif {[string match ICG* $master]} {
        incr enabled_gates
    }
}
set gate_total 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_total
    }
}
if {$enabled_flops != $flop_total || $enabled_gates != $gate_total} {
    utl::error FLW 903 "Scan stitch: scan_en reaches $enabled_flops of $flop_total scan flops and\
        $enabled_gates of $gate_total clock gates"
}

# Reset synchronizer
# Its first stage takes rst_n, which has no clock, so it must never drive a scan output.
set first_stages [reset_first_stages $block]
if {[llength $first_stages] == 0} {
    utl::error FLW 904 "Scan stitch: no flip-flop samples rst_n"
}

# Flop angles and radii
# The scan pins sit on the south edge at the middle of the die, so each chain is a wedge seen from that
# point. It runs outward along the wedge's west half and back along its east half, which leaves both
# ends close to the pins.
lassign [scan_origin $block] origin_x origin_y
set placed {}
foreach inst $flops {
    lassign [inst_centre $inst] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend placed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
}
set placed [lsort -real -decreasing -index 0 $placed]

# Each half wedge is walked ring by ring, in alternate directions. A ring is as wide as the flops' mean
# spacing, taken over the core less the macros, which keeps most hops to a neighbour.
set ring_width [expr {sqrt([free_core_area $block] / $flop_total)}]

proc walk_rings {members ring_width outward} {
    set rings {}
    foreach member [lsort -real -decreasing -index 0 $members] {
        dict lappend rings [expr {int([lindex $member 1] / $ring_width)}] [lindex $member 2]
    }
    set ring_order [lsort -integer [dict keys $rings]]
    if {!$outward} {
        set ring_order [lreverse $ring_order]
    }
    set order {}
    set forward 1
    foreach ring $ring_order {
        set insts [dict get $rings $ring]
        lappend order {*}[expr {$forward ? $insts : [lreverse $insts]}]
        set forward [expr {!$forward}]
    }
    return $order
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_total / $chain_count}]
    set last [expr {($chain + 1) * $flop_total / $chain_count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set order [walk_rings [lrange $members 0 [expr {$half - 1}]] $ring_width 1]
    lappend order {*}[walk_rings [lrange $members $half end] $ring_width 0]

    # A first stage that would end the chain moves one place in.
    if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# Scan outputs
# The RTL ties each scan output low. The tie cell goes once nothing else reads it.
proc signal_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc detach_constant {net port_name} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            $iterm disconnect
        } elseif {[string match BUF* $master]} {
            set input [$inst findITerm A]
            set input_net [$input getNet]
            $iterm disconnect
            $input disconnect
            if {$input_net ne "NULL" && [llength [loads_through_buffers $input_net 0]] == 0 \
                    && [$input_net getBTermCount] == 0} {
                detach_constant $input_net $port_name
                odb::dbNet_destroy $input_net
            }
        } else {
            utl::error FLW 905 "Scan stitch: $port_name is driven by $master, not by a constant"
        }
        if {[signal_unused $inst]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Stitch
# The flow's port buffering ran before this step, while the scan ports had no loads or a constant, so
# each scan output gets its buffer here.
set output_buffer BUFx2_ASAP7_75t_L
set chain 0
foreach order $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set prior_x {}
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            $output connect $previous
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$prior_x ne {}} {
            set length [expr {$length + abs($x - $prior_x) + abs($y - $prior_y)}]
        }
        set prior_x $x
        set prior_y $y
    }

    # The output buffer starts at the pin and is legalized with the rest.
    set out_name scan_out\[$chain\]
    set port [$block findBTerm $out_name]
    set port_net [$port getNet]
    detach_constant $port_net $out_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    set stage_places {}
    foreach stage $first_stages {
        set place [lsearch -exact $order $stage]
        if {$place >= 0} {
            lappend stage_places "[$stage getName] at [expr {$place + 1}]"
        }
    }
    puts [format "Scan stitch: chain %d, %d flops, %.1f um between flops%s" $chain [llength $order] \
        [ord::dbu_to_microns $length] [expr {$stage_places eq {} ? "" : ", [join $stage_places {, }]"}]]
    incr chain
}

# A second pass of the input buffering finds only the scan inputs unbuffered. The outputs are left out,
# since it would buffer every other output a second time.
buffer_ports -inputs

# New cells
global_connect

puts "Scan stitch: $flop_total flops in $chain_count chains, scan_en on $enabled_gates clock gates"
