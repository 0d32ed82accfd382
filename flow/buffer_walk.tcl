# Buffer walks and chain geometry, shared by the scan scripts

# Returns what a net reaches through buffers and inverters as {kind object inverted depth} items: each
# buffer or inverter passed (cell), each other input pin (pin) and each port on the nets passed (port),
# with the inversion and the number of cells on the way. The repair also puts clock inverters on plain
# nets, so those count as inverters.
proc buffer_walk {net {inverted 0} {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm $inverted $depth]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend found [list pin $iterm $inverted $depth]
            continue
        }
        set flip [regexp {^(CK)?INV} $master]
        set cell_inverted [expr {$inverted ^ $flip}]
        lappend found [list cell $inst $cell_inverted [expr {$depth + 1}]]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend found {*}[buffer_walk $output $cell_inverted [expr {$depth + 1}]]
        }
    }
    return $found
}

# Input pins only, as {iterm inverted}
proc loads_through_buffers {net inverted} {
    set loads {}
    foreach item [buffer_walk $net $inverted] {
        lassign $item kind object item_inverted
        if {$kind eq "pin"} {
            lappend loads [list $object $item_inverted]
        }
    }
    return $loads
}

# Reset synchronizer first stages: the scan flops whose D input rst_n reaches
proc reset_first_stages {block} {
    set stages {}
    foreach load [loads_through_buffers [[$block findBTerm rst_n] getNet] 0] {
        set iterm [lindex $load 0]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend stages [$iterm getInst]
        }
    }
    return $stages
}

# The scan pins' point at the middle of the south edge, from which the chains are cut into wedges
proc scan_origin {block} {
    set die [$block getDieArea]
    list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {double([$die yMin])}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Core area less the macros, in square database units
proc free_core_area {block} {
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set area [expr {$area - double([$box getDX]) * [$box getDY]}]
        }
    }
    return $area
}
