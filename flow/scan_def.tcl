# Scan chains traced from a stitched database, written for hand-off

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count 8

source [file join [file dirname [info script]] buffer_walk.tcl]

# Scan successors
# The scan inputs and scan output ports that a net reaches through buffers and inverters, each with the
# inversion on the way
proc scan_successors {net inverted} {
    set found {}
    foreach item [buffer_walk $net $inverted] {
        lassign $item kind object item_inverted
        if {$kind eq "port"} {
            if {[$object getIoType] eq "OUTPUT" && [string match scan_out* [$object getName]]} {
                lappend found [list port $object $item_inverted]
            }
        } elseif {$kind eq "pin"} {
            set inst [$object getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$object getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $item_inverted]
            }
        }
    }
    return $found
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Chains
# Each chain is followed from its scan input, one flop at a time, and must reach its own scan output.
set chained [dict create]
set sections {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_name scan_in\[$chain\]
    set out_name scan_out\[$chain\]
    set net [[$block findBTerm $in_name] getNet]
    set inverted 0

    # Both ports have a buffer of their own.
    set in_loads [$net getITerms]
    set out_net [[$block findBTerm $out_name] getNet]
    set out_driver [$out_net getFirstOutput]
    if {[llength $in_loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $in_loads 0] getInst] getMaster] getName]]} {
        error "$in_name has no buffer of its own"
    }
    if {$out_driver eq "NULL" || [$out_net getITermCount] != 1 \
            || ![regexp {^(BUF|HB)} [[[$out_driver getInst] getMaster] getName]]} {
        error "$out_name has no buffer of its own"
    }

    set elements {}
    while 1 {
        set next [scan_successors $net $inverted]
        if {[llength $next] != 1} {
            set from [expr {[llength $elements] ? [lindex $elements end 0] : $in_name}]
            error "chain $chain: [llength $next] scan successors after $from"
        }
        lassign [lindex $next 0] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne $out_name} {
                error "chain $chain ends at [$object getName], not at $out_name"
            }
            break
        }
        set name [plain_name [$object getName]]
        if {[dict exists $chained $name]} {
            error "chain $chain: $name is reached twice"
        }
        dict set chained $name $chain
        if {[[$object findITerm SE] getNet] eq "NULL"} {
            error "chain $chain: $name has no scan enable"
        }
        lappend elements [list $name $inverted]

        # The flop holds what SI gave it and drives its complement on QN.
        set net [[$object findITerm QN] getNet]
        set inverted [expr {!$inverted}]
    }
    lappend lengths [llength $elements]

    set text "chain $chain\nscan_in $in_name\nscan_out $out_name\nlength [llength $elements]\n"
    append text "scan_out_inverted $inverted\n"
    set position 0
    foreach element $elements {
        append text "$position [lindex $element 0] [lindex $element 1]\n"
        incr position
    }
    append text "end\n"
    lappend sections $text
}

# Every scan flop in some chain
set flop_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_total
        if {![dict exists $chained [plain_name [$inst getName]]]} {
            error "[plain_name [$inst getName]] is in no chain"
        }
    }
}

# Scan enable tree
# Every scan flop and clock gate must see scan_en uninverted, through a buffer at the port.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_en drives [llength $port_loads] pins and not a single buffer"
}
set tree_cells 0
set tree_depth 0
set widest [$port_net getITermCount]
set enabled_flops 0
set enabled_gates 0
foreach item [buffer_walk $port_net 0] {
    lassign $item kind object inverted depth
    if {$kind eq "cell"} {
        incr tree_cells
        set tree_depth [expr {max($tree_depth, $depth)}]
        set output [[$object findITerm Y] getNet]
        if {$output ne "NULL"} {
            set widest [expr {max($widest, [$output getITermCount])}]
        }
    } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"} {
        set inst [$object getInst]
        if {$inverted} {
            error "[plain_name [$inst getName]] gets scan_en inverted"
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr enabled_flops
        } elseif {[string match ICG* $master]} {
            incr enabled_gates
        }
    }
}
set gate_total 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_total
    }
}
if {$enabled_flops != $flop_total || $enabled_gates != $gate_total} {
    error "scan_en reaches $enabled_flops of $flop_total scan flops and $enabled_gates of $gate_total clock gates"
}

# Tree width
# The limit of 128 loads on a net only guards against a missing tree, which would leave every SE pin on
# one net. Slew and load are judged by timing.
set widest_limit 128
if {$widest > $widest_limit} {
    error "scan_en tree has a net with $widest loads, more than $widest_limit"
}

# Scan definition
set out [open $::env(SCAN_DEF_FILE) w]
puts $out "# Scan chains of [$block getName], traced from [file tail $::env(SCAN_DB)]"
puts $out "# A chain shifts one place on each rising core_clk edge while scan_en is 1. Each element"
puts $out "# line gives the position from scan_in, the flop and whether it holds the complement of the bit"
puts $out "# applied at scan_in. scan_out_inverted tells the same of the bit at scan_out."
puts $out ""
puts $out [join $sections "\n"]
close $out

puts "Scan chains: [llength $lengths], lengths [join $lengths {, }], $flop_total flops"
puts "Scan enable: $tree_cells buffers and inverters in $tree_depth levels, at most $widest loads on a net,\
    $enabled_flops flops and $enabled_gates clock gates"
puts "Scan definition: $::env(SCAN_DEF_FILE)"
