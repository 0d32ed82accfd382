# Clock arrival at one register's clock pin, and its shift from another layout's

proc fail {text} {
    puts "Leaf arrival: FAIL, $text"
    exit 1
}

set register $::env(ARRIVAL_REGISTER)
set base_file [expr {[info exists ::env(ARRIVAL_BASE)] ? $::env(ARRIVAL_BASE) : ""}]
foreach file [list $::env(ARRIVAL_DB) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC) {*}$base_file] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

# Libraries and layout
define_corners slow fast
foreach library $::env(ARRIVAL_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ARRIVAL_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

# Clock pin of the register
# Synthesis names a register after its RTL bit with the cell kind appended (lnk_data\[4\]$_SDFF_PP0_), so
# the name is compared without the escapes and the suffix.
set matches {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $cell] {}] eq $register} {
        lappend matches $pin
    }
}
if {[llength $matches] != 1} {
    fail "[llength $matches] register clock pins match $register in $::env(ARRIVAL_DB)"
}
set pin [lindex $matches 0]
set leaf [get_nets -of_objects $pin]
if {[llength $leaf] != 1} {
    fail "[get_full_name $pin] is on no clock net"
}
set sinks [llength [get_pins -of_objects $leaf -filter "direction == input"]]

# Rising arrival midway between early and late, as the clock report takes it
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        fail "no rising clock arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2.0}
}

set figures [dict create leaf [get_full_name $leaf] sinks $sinks slow [arrival $pin slow] fast [arrival $pin fast]]
set out [open $::env(ARRIVAL_OUT) w]
dict for {key value} $figures {
    puts $out "$key $value"
}
close $out

puts "Leaf arrival of $register ([get_full_name $pin]) in $::env(ARRIVAL_DB)"
puts [format "  leaf %s, %d sinks, slow %.3f ps, fast %.3f ps" \
    [dict get $figures leaf] $sinks [dict get $figures slow] [dict get $figures fast]]

# Shift from the base layout
if {$base_file eq ""} {
    exit 0
}
set base [dict create]
set stream [open $base_file]
while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line match key value]} {
        fail "cannot read '$line' in $base_file"
    }
    dict set base $key $value
}
close $stream
foreach key {leaf sinks slow fast} {
    if {![dict exists $base $key]} {
        fail "no $key in $base_file"
    }
}
foreach key {sinks slow fast} {
    if {![string is double -strict [dict get $base $key]]} {
        fail "$key '[dict get $base $key]' in $base_file is no number"
    }
}
if {[dict get $base leaf] ne [dict get $figures leaf]} {
    fail "the register is on [dict get $figures leaf] here and on [dict get $base leaf] in the base layout"
}
puts [format "  base leaf %d sinks, slow %.3f ps, fast %.3f ps" \
    [dict get $base sinks] [dict get $base slow] [dict get $base fast]]
puts [format "  shift %+.3f ps at slow, %+.3f ps at fast, with %+d sinks on the leaf" \
    [expr {[dict get $figures slow] - [dict get $base slow]}] \
    [expr {[dict get $figures fast] - [dict get $base fast]}] \
    [expr {$sinks - [dict get $base sinks]}]]
