# Spare cells of the routed block, as a hand-off list

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_LIST) w]
puts $out [format "%-20s %-22s %10s %10s  %s" instance master x_um y_um state]
set free 0
set total 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    incr total
    set state free
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} {
            set state used
        }
    }
    if {[string match *_tie $name]} {
        set state tie
    } elseif {$state eq "free"} {
        incr free
    }
    lassign [$inst getLocation] x y
    puts $out [format "%-20s %-22s %10.3f %10.3f  %s" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $state]
}
close $out
if {$total == 0} {
    error "no spare cells in $::env(SPARE_DB)"
}
puts "Spare list: $total cells, $free of them free"
