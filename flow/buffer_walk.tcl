# Walk through buffers and inverters, shared by the scan scripts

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
