# Clock insertion delay and skew at the slow and fast corners

set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 300.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 30.0}]

# Libraries and layout
define_corners slow fast
foreach library $::env(CLOCK_REPORT_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(CLOCK_REPORT_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

# Routed layouts come with their extracted parasitics, placed ones are estimated.
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    source $::env(CLOCK_REPORT_RC)
    estimate_parasitics -placement
}

# Latency of every clock pin
# A pin's latency is the rising clock's arrival midway between its early and late value, so that the
# 5% derates do not count as skew. Clock gates are left out, and the SRAM clock pins, which are set
# apart from the registers on purpose, are listed on their own. Free spare flip-flops have their clock
# tied low and are counted apart, while a spare in use is timed like any register.
set registers {}
set macros {}
set tied_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]] && [string match spare_*_low [get_full_name $net]]} {
        incr tied_spares
        continue
    }
    if {[string match fake* [get_property $cell ref_name]]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    puts "Clock report: no register clock pins found in $::env(CLOCK_REPORT_DB)"
    exit 1
}

proc latency {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Figures by corner
set failed 0
puts "Clock report for $::env(CLOCK_REPORT_DB)"
puts "  $tied_spares spare flip-flops with their clock tied low are left out"
foreach scene {slow fast} {
    set times [lmap pin $registers {latency $pin $scene}]
    set earliest [tcl::mathfunc::min {*}$times]
    set insertion [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$insertion - $earliest}]
    set offsets [lmap pin $macros {expr {[latency $pin $scene] - $mean}}]
    puts [format "  %-4s insertion %6.1f ps, skew %5.1f ps (earliest %6.1f, mean %6.1f) over %d registers;\
        SRAM clocks %+.1f to %+.1f ps from the mean" $scene $insertion $skew $earliest $mean [llength $registers] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    if {$skew > $max_skew} {
        puts [format "  FAIL %s skew %.1f ps is over %.1f ps" $scene $skew $max_skew]
        set failed 1
    }
    if {$scene eq "slow" && $insertion > $max_insertion} {
        puts [format "  FAIL slow insertion %.1f ps is over %.1f ps" $insertion $max_insertion]
        set failed 1
    }
}

# Clock pin slew
# The SRAM clock pins hang on long wires, so their slew is shown beside the registers' worst.
set register_slew [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin slew_max_rise}]]
set sram_slew [tcl::mathfunc::max {*}[lmap pin $macros {get_property $pin slew_max_rise}]]
puts [format "  worst clock pin slew %.1f ps at the registers, %.1f ps at the SRAMs" $register_slew $sram_slew]

if {$failed} {
    puts "Clock report: FAIL"
    exit 1
}
puts "Clock report: PASS (insertion under $max_insertion ps at slow, skew under $max_skew ps)"
