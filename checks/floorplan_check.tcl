# Floorplan and scan targets, held against the placed database and the flow's settings

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc overlaps {box lx ly ux uy} {
    expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}
}

read_db $::env(FLOORPLAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($um)}]
set die_height [expr {[$die dy] / double($um)}]

# Die
# The outline is snapped to whole rows and sites, which moves the ratio by well under 0.005.
set ratio [expr {$die_width / $die_height}]
puts [format "Die: %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
if {abs($ratio - 1.4) > 0.005} {
    fail [format "die ratio %.4f, not 1.4 within 0.005" $ratio]
}

# Outline and utilization
# The outline was sized at RTL freeze for 54% utilization and is fixed since then, so the die must be the
# one that the flow's settings give, and the utilization is only reported. The floorplan's cells are read
# from its DEF, and the core from the placed database, since placement leaves the core as it was. Taps and
# end caps do not count, as the outline is sized before they exist.
set outline {}
set settings [open $::env(FLOORPLAN_FLOW_CONFIG)]
while {[gets $settings line] >= 0} {
    regexp {^\s*(?:export\s+)?OUTLINE\s*[:?]?=\s*(\S+\s+\S+)} $line -> outline
}
close $settings
if {[llength $outline] != 2} {
    fail "the flow's settings give no OUTLINE of width and height"
} elseif {abs($die_width - [lindex $outline 0]) > 0.001 || abs($die_height - [lindex $outline 1]) > 0.001} {
    fail [format "die %.3f x %.3f um, not the outline %s x %s um fixed at RTL freeze" $die_width $die_height \
        [lindex $outline 0] [lindex $outline 1]]
}
set cell_area 0.0
set in_components 0
set def [open $::env(FLOORPLAN_DEF)]
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "the floorplan's DEF has a cell $master_name that no library holds"
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
close $def
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "Utilization at the floorplan: %.2f%%" $utilization]

# Keep-out
# The square is computed from the die, not taken from the floorplan's blockages, so that a blockage in
# the wrong place is found too.
set side [expr {sqrt(0.05 * [$die dx] * double([$die dy]))}]
set centre_x [expr {[$die xMin] + [$die dx] / 2.0}]
set centre_y [expr {[$die yMin] + [$die dy] / 3.0}]
set keepout_lx [expr {round($centre_x - $side / 2.0)}]
set keepout_ux [expr {round($centre_x + $side / 2.0)}]
set keepout_ly [expr {round($centre_y - $side / 2.0)}]
set keepout_uy [expr {round($centre_y + $side / 2.0)}]
set keepout [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy]
puts [format "Keep-out: %.3f um square at (%.3f, %.3f)" [expr {$side / $um}] [expr {$keepout_lx / double($um)}] \
    [expr {$keepout_ly / double($um)}]]

foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        fail "instance [$inst getName] overlaps the keep-out"
    }
}

# Routing blockages M1 to M7 over the square, and the edge of each for the corridor
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= $keepout_lx && [$box yMin] <= $keepout_ly && [$box xMax] >= $keepout_ux && [$box yMax] >= $keepout_uy} {
        dict set blocked $layer [expr {[dict exists $blocked $layer] ? min([dict get $blocked $layer], [$box yMin]) : [$box yMin]}]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} {
        fail "no routing blockage on $layer covers the keep-out"
    }
}

# Supply wires
# No M8 shape of a supply net, strap or via, may touch the square. The M9 straps may cross it.
set m9_crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box {*}$keepout]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M8" in $layers} {
                fail "an M8 shape of [$net getName] lies over the keep-out"
            } elseif {$layers eq "M9"} {
                incr m9_crossing
            }
        }
    }
}
puts "Keep-out: $m9_crossing M9 supply shapes cross it"

# Corridor
# About 4 um wide on M5 to M7, from the south edge up to the keep-out's blockage, within its width.
foreach layer {M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer || [$box yMin] > [$die yMin]} continue
        set width [expr {[$box dx] / double($um)}]
        if {$width < 3.5 || $width > 4.5 || [$box xMin] < $keepout_lx || [$box xMax] > $keepout_ux} continue
        if {[dict exists $blocked $layer] && [$box yMax] >= [dict get $blocked $layer]} {
            set found 1
            puts [format "Corridor: %s, %.3f um wide from x %.3f" $layer $width [expr {[$box xMin] / double($um)}]]
        }
    }
    if {!$found} {
        fail "no corridor blockage of about 4 um on $layer runs from the south edge to the keep-out"
    }
}

# Pin sides
set sides {
    trk_* west clu_* west
    lnk_* east
    core_clk south rst_n south adv_en south scan_* south
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "pin $name has no side in the floorplan"
        continue
    }
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0 || [$box dx] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set found ""
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {$found ne $wanted} {
        fail "pin $name is on the [join $found /] side, not $wanted"
    }
}

# Macros
# Each bank's two SRAMs face each other across a pin channel of about 8 um (6 to 10), buffer 0 mirrored
# (MY) on the west and buffer 1 (R0) on the east, with their tops flush with the core's north edge to
# within 0.1 um. Banks 0 and 1 stand west of the keep-out and banks 2 and 3 east of it. The register file
# stands above the keep-out.
set tolerance [expr {round(0.1 * $um)}]
set banks {}
set register_files {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(QUEUE_MACRO)} {
        lappend register_files $inst
    } elseif {$master eq "fakeram_256x128"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\].*g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> bank buffer]} {
            fail "SRAM [$inst getName] has no bank and buffer in its name"
            continue
        }
        dict set banks $bank $buffer $inst
    }
}
if {[dict size $banks] != 4} {
    fail "[dict size $banks] banks of SRAMs, not 4"
}
dict for {bank buffers} $banks {
    if {[dict size $buffers] != 2 || ![dict exists $buffers 0] || ![dict exists $buffers 1]} {
        fail "bank $bank has SRAMs [dict keys $buffers], not buffers 0 and 1"
        continue
    }
    set west [dict get $buffers 0]
    set east [dict get $buffers 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "bank $bank is [$west getOrient] and [$east getOrient], not MY and R0"
    }
    set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($um)}]
    if {$channel < 6.0 || $channel > 10.0} {
        fail [format "bank %s: the channel between its SRAMs is %.3f um, not about 8 um" $bank $channel]
    }
    foreach sram [list $west $east] side {east west} {
        set pins_x 0.0
        set pins 0
        foreach iterm [$sram getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pins_x [expr {$pins_x + [[$iterm getBBox] xCenter]}]
            incr pins
        }
        set box [$sram getBBox]
        set pin_side [expr {$pins_x / $pins > [$box xCenter] ? "east" : "west"}]
        if {$pin_side ne $side} {
            fail "bank $bank: [$sram getName] has its pins on the $pin_side, away from its partner"
        }
        set gap [expr {[$core yMax] - [$box yMax]}]
        if {abs($gap) > $tolerance} {
            fail [format "bank %s: %s stands %.3f um from the core's north edge" $bank [$sram getName] [expr {$gap / double($um)}]]
        }
        if {($bank < 2 && [$box xMax] > $keepout_lx) || ($bank >= 2 && [$box xMin] < $keepout_ux)} {
            fail "bank $bank: [$sram getName] is not on the [expr {$bank < 2 ? "west" : "east"}] flank of the keep-out"
        }
    }
}
if {[llength $register_files] != 1} {
    fail "[llength $register_files] register files, not 1"
}
foreach register_file $register_files {
    set box [$register_file getBBox]
    if {[$box yMin] < $keepout_uy || [$box xCenter] < $keepout_lx || [$box xCenter] > $keepout_ux} {
        fail "the register file [$register_file getName] does not stand above the keep-out"
    }
}

# Routing layers
# The flow's settings must stop signals at M7, and the placed database must carry the same limit.
set top_layer ""
set settings [open $::env(FLOORPLAN_FLOW_CONFIG)]
while {[gets $settings line] >= 0} {
    regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> top_layer
}
close $settings
puts "Routing: top signal layer $top_layer in the flow's settings"
if {$top_layer ne "M7"} {
    fail "the flow's top signal layer is '$top_layer', not M7"
}
set m7_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $m7_level} {
    fail "the placed database routes signals up to level [$block getMaxRoutingLayer], not M7 ($m7_level)"
}

# Scan chains
# Each chain is followed from scan_in[i] through the SI pins of the scan flip-flops to scan_out[i],
# through any buffers and inverters that repair put on the way.
proc scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

proc scan_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $iterm
            }
            continue
        }
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { incr inputs }
            if {[$pin isOutputSignal]} { lappend outputs $pin }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && $depth < 8 && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend sinks {*}[scan_sinks [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

set scan_flops 0
set placed_flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        incr scan_flops
        if {[$inst isPlaced]} { incr placed_flops }
    }
}
set chains {}
set on_chain {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [scan_sinks $net 0]] == 0} continue
    set length 0
    set end ""
    while {1} {
        set sinks [scan_sinks $net 0]
        if {[llength $sinks] != 1} {
            fail "chain $index breaks after $length flops: [llength $sinks] scan inputs follow"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            set end [$sink getName]
            break
        }
        set inst [$sink getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $index meets [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $index
        incr length
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "chain $index ends at [$inst getName], whose output is open"
            break
        }
    }
    dict set chains $index $length
    puts "Scan: chain $index has $length flops and ends at [expr {$end eq "" ? "no port" : $end}]"
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index does not end at scan_out\[$index\]"
    }
    if {$length >= 1500} {
        fail "chain $index has $length flops, not under 1,500"
    }
}
if {[dict size $chains] == 0 && $placed_flops > 0} {
    fail "no scan input reaches a scan flop, although $placed_flops of $scan_flops scan flops are placed"
} elseif {[dict size $chains] == 0} {
    puts "Scan: skipped, since the scan flops are not placed yet and the chains are not stitched ($scan_flops scan flops)"
} else {
    if {[dict size $chains] != 8} {
        fail "[dict size $chains] scan chains, not 8"
    }
    if {[dict size $on_chain] != $scan_flops} {
        fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
    }
}

# Spare cells
# Groups of 15 cells named spare_GG_KIND_K with their tie cell spare_GG_tie, every input on the group's
# tie net spare_GG_low, none in the keep-out or within 3 um of the corridor, the gates dont_touch and the
# flip-flops free, and no spare flip-flop with a scan pin.
set spare_kinds {inv {INVx2 2} buf {BUFx4 2} nand2 {NAND2x1 2} nor2 {NOR2x1 2} aoi22 {AOI22x1 1} oai22 {OAI22x1 1}
    ao22 {AO22x1 1} oa22 {OA22x2 1} dff {DFFHQNx1 2} tie {TIELOx1 1}}
set clearance [expr {3 * $um}]
set spare_excluded {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M5"} continue
    lappend spare_excluded [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set spare_groups {}
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spares
    if {![regexp {^spare_(\d+)_(tie|([a-z0-9]+)_\d+)$} $name -> group whole kind]} {
        fail "spare $name does not follow spare_GG_KIND_K"
        continue
    }
    if {$kind eq ""} {
        set kind tie
    }
    dict lappend spare_groups $group $kind
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_kinds $kind] ||
        ![string match "[lindex [dict get $spare_kinds $kind] 0]_ASAP7_75t_L" $master]} {
        fail "spare $name is $master"
    }
    set box [$inst getBBox]
    foreach area $spare_excluded {
        if {[overlaps $box {*}$area]} {
            fail "spare $name lies in the keep-out or within 3 um of the corridor"
        }
    }
    if {$kind eq "dff" ? [$inst isDoNotTouch] : ![$inst isDoNotTouch]} {
        fail "spare $name is [expr {[$inst isDoNotTouch] ? {} : {not }}]dont_touch"
    }
    if {[$inst findITerm SI] ne "NULL" || [$inst findITerm SE] ne "NULL"} {
        fail "spare $name has a scan pin"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
            if {$net_name ne "spare_${group}_low"} {
                fail "spare $name pin [$mterm getName] is on $net_name, not spare_${group}_low"
            }
        }
    }
}
dict for {group kinds} $spare_groups {
    foreach {kind wanted} $spare_kinds {
        set count [llength [lsearch -all -exact $kinds $kind]]
        if {$count != [lindex $wanted 1]} {
            fail "spare group $group has $count of kind $kind, not [lindex $wanted 1]"
        }
    }
}
if {$spares == 0 && [dict size $chains] > 0} {
    fail "no spare cells, although the chains are stitched"
} elseif {$spares == 0} {
    puts "Spares: none yet, since the chains are not stitched either"
} else {
    puts "Spares: $spares cells in [dict size $spare_groups] groups"
}

puts "Floorplan checks: $failures failures"
if {$failures > 0} {
    exit 1
}
