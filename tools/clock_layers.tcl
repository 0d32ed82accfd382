# Clock nets held to the layers of CLOCK_LAYERS, with the router's own per-net layer command

set clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match sram_clock* [$inst getName]] &&
        ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend clock_nets [get_nets [[$iterm getNet] getName]]
        }
    }
}
set_net_routing -layers $::env(CLOCK_LAYERS) $clock_nets
puts "Clock layers: [llength $clock_nets] clock nets held to $::env(CLOCK_LAYERS)"
