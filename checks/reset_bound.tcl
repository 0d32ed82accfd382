# Delay of the routed block from the rst_n pin to the reset synchronizer's first stage, against its bound

foreach library $::env(RESET_LIBS) {
    read_liberty $library
}
read_db $::env(RESET_DB)

# As in the read-back of the views, the SPEF is read on both sides of the SDC, so that the reference
# register is picked on extracted timing and the loads that the SDC sets are timed.
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
read_spef $::env(RESET_SPEF)

set corner $::env(RESET_CORNER)
set report [open $::env(RESET_REPORT) w]

# Stated bound
# The constraints' own set_max_delay is the bound unless RESET_BOUND replaces it.
set sdc [open $::env(RESET_SDC)]
set text [read $sdc]
close $sdc
if {![regexp {set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports rst_n\]} $text -> bound]} {
    puts $report "FAIL $::env(RESET_SDC) states no bound from rst_n"
    close $report
    exit 1
}
if {[info exists ::env(RESET_BOUND)] && $::env(RESET_BOUND) ne ""} {
    set bound $::env(RESET_BOUND)
}

# Path to the first stage
# rst_n feeds the synchronizer alone, so exactly one register's data pin ends its paths.
set ends [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
if {[llength $ends] != 1} {
    puts $report "FAIL rst_n ends at [llength $ends] pins at $corner, not at one first stage"
    close $report
    exit 1
}
set end [lindex $ends 0]
set first_stage [get_property $end endpoint]
set cell [get_lib_cells -of_objects [get_cells -of_objects $first_stage]]
if {![get_property $cell is_sequential]} {
    puts $report "FAIL rst_n ends at [get_full_name $first_stage] at $corner, which is not a register"
    close $report
    exit 1
}

# The top's driver is the top's own, so the delay counts from the pin. The first stage's setup time is
# written too, since the constraints' bound includes it.
set points [get_property $end points]
set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
with_output_to_variable text [list report_checks -from [get_ports rst_n] -path_delay max -digits 3]
if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]} {
    puts $report "FAIL no setup time of the first stage in the report at $corner:\n$text"
    close $report
    exit 1
}
set setup [expr {-$setup}]
set verdict [expr {$delay <= $bound ? "within" : "over"}]
puts $report [format "rst_n to %s at %s: %.1f ps, setup %.1f ps, bound %s ps, %s" \
    [get_full_name $first_stage] $corner $delay $setup $bound $verdict]
close $report
exit [expr {$verdict eq "within" ? 0 : 1}]
