# Copies of a placed or routed database with one fault each, to show that the checks catch it

read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set keepout_x [expr {[$die xMin] + [$die dx] / 2}]
set keepout_y [expr {[$die yMin] + [$die dy] / 3}]

proc find_sram {bank buffer} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "g_bank*$bank*g_buffer*$buffer*" [$inst getName]] && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "no SRAM of bank $bank, buffer $buffer"
}

proc first_cell {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm SI] eq "NULL"} {
            return $inst
        }
    }
}

switch $::env(FAULT) {
    spare_untied {
        # A spare NAND's input moved from its tie net onto a logic net
        set inst [$block findInst spare_00_nand2_0]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm A]
        $iterm disconnect
        $iterm connect [$block findNet scan_en]
    }
    spare_corridor {
        # A spare group's tie cell moved under the corridor, just south of the keep-out
        set inst [$block findInst spare_00_tie]
        $inst setLocation [expr {$keepout_x - $um}] [expr {$keepout_y - 30 * $um}]
    }
    keepout_cell {
        # A logic cell in the middle of the keep-out
        set inst [first_cell]
        $inst setPlacementStatus PLACED
        $inst setLocation $keepout_x $keepout_y
    }
    keepout_blockage {
        # The M3 blockage over the keep-out removed
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M3" && [$box xMin] < $keepout_x && [$box xMax] > $keepout_x \
                    && [$box yMin] < $keepout_y && [$box yMax] > $keepout_y} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    keepout_m8 {
        # An M8 strap of VDD across the keep-out
        set net [$block findNet VDD]
        set swire [lindex [$net getSWires] 0]
        set half_width [expr {$um / 2}]
        odb::dbSBox_create $swire [$tech findLayer M8] [$die xMin] [expr {$keepout_y - $half_width}] \
            [$die xMax] [expr {$keepout_y + $half_width}] STRIPE
    }
    corridor {
        # The M6 part of the corridor removed
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [$die yMin]} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    pin_side {
        # lnk_valid moved from the east edge to the west edge
        foreach bpin [[$block findBTerm lnk_valid] getBPins] {
            foreach box [$bpin getBoxes] {
                set width [$box dx]
                set layer [$box getTechLayer]
                set ly [$box yMin]
                set uy [$box yMax]
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create [$block findBTerm lnk_valid]]
        odb::dbBox_create $bpin $layer [$die xMin] $ly [expr {[$die xMin] + $width}] $uy
        $bpin setPlacementStatus PLACED
    }
    sram_orient {
        # Bank 0's buffer 0 turned to R0, with its pins away from its partner
        set sram [find_sram 0 0]
        $sram setPlacementStatus PLACED
        $sram setOrient R0
        $sram setPlacementStatus FIRM
    }
    die_ratio {
        # A die one tenth wider
        $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
    }
    top_layer {
        $block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
    }
    macro_overlap {
        # Bank 0's buffer 1 moved half its width onto buffer 0
        set west [find_sram 0 0]
        set east [find_sram 0 1]
        $east setPlacementStatus PLACED
        $east setLocation [expr {[[$west getBBox] xMax] - [[$east getBBox] dx] / 2}] [[$east getBBox] yMin]
        $east setPlacementStatus FIRM
    }
    supply_open {
        # The ground pin of one logic cell left open
        set inst [first_cell]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
                $iterm disconnect
            }
        }
    }
    off_site {
        # A logic cell moved by one database unit, off its site
        set inst [first_cell]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1}] $y
    }
    link_inverted {
        # The port buffer of lnk_valid made an inverter
        set driver ""
        foreach iterm [[[$block findBTerm lnk_valid] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inverter [string map {BUF INV} [[$driver getMaster] getName]]
        $driver swapMaster [$db findMaster $inverter]
        puts "Fault: [$driver getName] is now $inverter"
    }
    scan_balanced - scan_long {
        # Chains stitched in name order, eight of equal length, or with the first one 1550 flops long
        set flops {}
        foreach inst [$block getInsts] {
            if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
                lappend flops [$inst getName]
            }
        }
        set flops [lsort $flops]
        set count [llength $flops]
        if {$::env(FAULT) eq "scan_long"} {
            set starts [list 0 1550]
            for {set chain 2} {$chain < 8} {incr chain} {
                lappend starts [expr {1550 + ($chain - 1) * ($count - 1550) / 7}]
            }
        } else {
            set starts {}
            for {set chain 0} {$chain < 8} {incr chain} {
                lappend starts [expr {$chain * $count / 8}]
            }
        }
        lappend starts $count
        for {set chain 0} {$chain < 8} {incr chain} {
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $net
            }
            foreach name [lrange $flops [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]] {
                set inst [$block findInst $name]
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [[$inst findITerm QN] getNet]
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            $scan_out disconnect
            $scan_out connect $net
        }
    }
    scan_unstitched {
        # Every scan input off its chain, as if a database past placement had lost its stitch
        foreach inst [$block getInsts] {
            set si [$inst findITerm SI]
            if {$si ne "NULL" && [$inst findITerm SE] ne "NULL"} {
                $si disconnect
            }
        }
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_OUT)
