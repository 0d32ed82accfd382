# Clock buffer sizes after the tree is built

# The builder gives every gated branch a BUFx24, its root cell, though these drive four to seven leaf
# buffers, about 20 fF: a BUFx12f drives that as fast for half the internal energy, and a BUFx16f above
# 26 fF. It also picks BUFx4 for some leaves, and one more spare flip-flop (2.5 fF) would move such a
# leaf by 2.7 ps at TT and 3.9 ps at SS. Those leaves get a BUFx8, which moves 1.3 ps at TT for it. A
# leaf that the BUFx24 drives keeps a BUFx12f only up to 14 fF, where a 15% heavier load moves it 1 ps at
# SS. The root at the port stays.
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

proc load_ff {net} {
    with_output_to_variable text [list report_net -digits 4 [get_nets [$net getName]]]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text match high] &&
        ![regexp {Total capacitance: ([0-9.]+)} $text match high]} {
        error "no capacitance in the report of [$net getName]"
    }
    expr {$high * [sta::unit_scale capacitance] * 1e15}
}

proc drives_registers {inst} {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" &&
            ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Tree buffers, from the port and from each gate
set port_net [[$block findBTerm core_clk] getNet]
set queue [list $port_net]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm GCLK] getNet]
    }
}
set buffers [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $buffers [$inst getName]]} continue
        dict set buffers [$inst getName] $inst
        lappend queue [[$inst findITerm Y] getNet]
    }
}

set changes [dict create]
dict for {name inst} $buffers {
    set master [[$inst getMaster] getName]
    set leaf [drives_registers $inst]
    set new ""
    if {$master eq "BUFx24_ASAP7_75t_L" && [[$inst findITerm A] getNet] ne $port_net} {
        set load [load_ff [[$inst findITerm Y] getNet]]
        set limit [expr {$leaf ? 14.0 : 26.0}]
        set new [expr {$load <= $limit ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
    } elseif {$master eq "BUFx4_ASAP7_75t_L" && $leaf} {
        set new BUFx8_ASAP7_75t_L
    }
    if {$new ne ""} {
        $inst swapMaster [$db findMaster $new]
        dict incr changes "$master to $new"
    }
}
estimate_parasitics -placement
dict for {change count} $changes {
    puts "Clock sizing: $count $change"
}
