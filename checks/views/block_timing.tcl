# Port slack and clock latency of the routed block at one corner in one mode, for the read-back of its model

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# The reference register of the port budgets is picked on extracted timing, and the output loads are
# timed only once the parasitics are read after them, so the SPEF is read on both sides of the SDC.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set out [open $::env(VIEWS_FIGURES) w]
puts $out "corner $::env(VIEWS_CORNER)"
puts $out "mode $::env(VIEWS_MODE)"

# Budget reference
# The budgets count from the clock of the register nearest the mean arrival, early for hold at the inputs
# and setup at the outputs, late for the other two.
set reference [lindex [at_mean_arrival core_clk] end]
with_output_to_variable text [list report_arrival -digits 3 $reference]
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $reference]"
}
puts $out "reference [get_full_name $reference] $early $late"
puts $out "mean [format %.3f [mean_clock_arrival core_clk]]"

# Port slack
# The model cannot take the common part of the clock paths of the reference register and a port's
# register off the budget, so the slack is taken without that credit. The wire from an input to its
# first cell is written too, since the model lumps its capacitance at the pin.
# The clock and the reset take no budget, and a port that the mode holds by case analysis has no path.
set ::sta_crpr_enabled 0
set unbudgeted_ports [lmap port [get_ports $::env(VIEWS_UNBUDGETED)] {get_full_name $port}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend unbudgeted_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend unbudgeted_ports [get_full_name $port]
        puts $out "held [get_full_name $port] $value"
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $unbudgeted_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set wire 0.0
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay]
        if {![llength $ends]} {
            error "no $check path at port $name"
        }
        puts $out [format "%s %s %.3f" $check $name [get_property [lindex $ends 0] slack]]
        if {$input} {
            lassign [get_property [lindex $ends 0] points] at_port at_load
            set wire [expr {max($wire, [get_property $at_load arrival] - [get_property $at_port arrival])}]
        }
    }
    puts $out [format "wire %s %.3f" $name $wire]
}
set ::sta_crpr_enabled 1

# Clock port wire
# The expanded clock path of an input's setup check shows the driver at the port and then the wire to
# the root buffer.
foreach port [all_inputs] {
    if {[get_full_name $port] ni $unbudgeted_ports} {
        set first_input $port
        break
    }
}
with_output_to_variable text [list report_checks -from $first_input -path_delay max -format full_clock_expanded \
    -fields input_pin -digits 3]
if {![regexp {\^ core_clk \(in\)\n\s+([-0-9.]+)\s+[-0-9.]+ \^ \S+ \(} $text -> clock_wire]} {
    error "no wire from core_clk to its first cell in the clock path:\n$text"
}
puts $out "wire core_clk $clock_wire"

# Clock latency
# The model's clock tree figures are the earliest early and the latest late arrival at a clock sink,
# SRAMs included, without the derates, so the block's are measured the same way.
unset_timing_derate
with_output_to_variable text {report_clock_latency -digits 3}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest]} {
    error "no rising latency in the clock report:\n$text"
}
puts $out "latency $earliest $latest"
close $out
puts "Block timing at $::env(VIEWS_CORNER) in $::env(VIEWS_MODE) mode: [get_full_name $reference] at $early to\
    $late ps, latency $earliest to $latest ps"
