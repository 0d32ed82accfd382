# Timing model and abstract of the block at one corner in one mode, read as the chip's top reads them

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set label $::env(VIEWS_LABEL)
set interpolation $::env(VIEWS_INTERPOLATION)
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Block figures at the same corner
set block_slack [dict create]
set wire [dict create]
set figures [open $::env(VIEWS_FIGURES)]
while {[gets $figures line] >= 0} {
    switch -- [lindex $line 0] {
        corner { set block_corner [lindex $line 1] }
        mode { set block_mode [lindex $line 1] }
        reference { lassign $line -> reference reference_early reference_late }
        latency { lassign $line -> block_earliest block_latest }
        setup - hold { dict set block_slack [lindex $line 1] [lindex $line 0] [lindex $line 2] }
        wire { dict set wire [lindex $line 1] [lindex $line 2] }
    }
}
close $figures
if {![info exists block_corner] || $block_corner ne $corner || ![info exists block_mode] || $block_mode ne $mode \
        || ![info exists reference] || ![info exists block_latest] || ![dict size $block_slack] \
        || ![dict exists $wire core_clk]} {
    puts "FAIL $::env(VIEWS_FIGURES) holds no complete block figures for $label"
    exit 1
}

# Abstract and model
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_MODEL)
foreach library $::env(VIEWS_DRIVER_LIBS) {
    read_liberty $library
}

# Top level
# A netlist with the block as its only cell, and a port for each of the abstract's signal pins
set master [[ord::get_db] findMaster tklink]
if {$master eq "NULL"} {
    puts "FAIL $::env(VIEWS_LEF) has no macro tklink"
    exit 1
}
set directions [dict create]
set indices [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend indices $base $index
    } else {
        set base $name
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base direction} $directions {
    set range ""
    if {[dict exists $indices $base]} {
        set bits [dict get $indices $base]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
}
set top_file [file join [file dirname $::env(VIEWS_REPORT)] [file rootname [file tail $::env(VIEWS_REPORT)]]_top.v]
set top [open $top_file w]
puts $top "module tklink_top ([join [dict keys $directions] {, }]);"
puts $top [join $declarations \n]
puts $top "  tklink u_block (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design tklink_top

# Constraints
# The hand-off SDC is applied at the top as it stands, with two exceptions. The SRAM derates name library
# cells that the top does not load, and no port's path passes an SRAM. The budgets count from a register
# inside the block, so each is moved to the top's clock by that register's arrival in the block's own
# timing. The design's derates do apply here, since the model's clock-to-output arcs carry none.
set sdc [open $::env(VIEWS_SDC)]
set text [string map {"\\\n" " "} [read $sdc]]
close $sdc
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^set_driving_cell} $line]} {
        fail "the hand-off SDC drives the ports itself: $line"
        continue
    }
    if {[regexp {^current_design\M} $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command value options]} {
        if {![regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $options {} options]} {
            fail "a budget without the reference register: $line"
            continue
        }
        set late [regexp { -max} $options]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + ($late ? $reference_late : $reference_early)}]
        } else {
            set value [expr {$value - ($late ? $reference_early : $reference_late)}]
        }
        set line "$command $value $options"
    }
    eval $line
}

# The top drives the inputs as the block's own constraints do.
set constraints [open $::env(VIEWS_BLOCK_SDC)]
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_driving_cell} $line]} {
        eval $line
    }
}
close $constraints

# Port slack
# The model lumps the wire of the clock port and that of each input at the pin, which moves delay between
# the top's driver and the wire by up to the wire's own delay. The tables add their interpolation.
set report [open $::env(VIEWS_REPORT) w]
puts $report "# port check block model difference allowed, ps, at $label"
set clock_wire [dict get $wire core_clk]
set worst [dict create]
set compared 0
dict for {port checks} $block_slack {
    if {[llength [get_ports -quiet $port]] != 1} {
        fail "port $port of the block is not on the abstract"
        continue
    }
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    dict for {check block} $checks {
        set ends [find_timing_paths $side [get_ports $port] -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
        if {![llength $ends]} {
            fail "no $check path at port $port through the model"
            continue
        }
        set model [get_property [lindex $ends 0] slack]
        set difference [expr {$model - $block}]
        set allowed [expr {$interpolation + $clock_wire + ([dict exists $wire $port] ? [dict get $wire $port] : 0.0)}]
        puts $report [format "%s %s %.2f %.2f %+.2f %.2f" $port $check $block $model $difference $allowed]
        incr compared
        set group [regsub {\[\d+\]$} $port {}]
        if {![dict exists $worst $group $check] || abs($difference) > abs([lindex [dict get $worst $group $check] 0])} {
            dict set worst $group $check [list $difference $port $block $model]
        }
        if {abs($difference) > $allowed} {
            fail [format "%s %s slack %.2f ps through the model, %.2f ps in the block (%+.2f ps, %.2f allowed)" \
                $port $check $model $block $difference $allowed]
        }
    }
}

puts "Model timing at $label: $compared port checks, budgets from [file tail $reference] at\
    $reference_early to $reference_late ps"
puts [format "  %-10s %-6s %10s %10s %10s  %s" group check block model difference "worst port"]
dict for {group checks} $worst {
    dict for {check entry} $checks {
        lassign $entry difference port block model
        puts [format "  %-10s %-6s %10.2f %10.2f %+10.2f  %s" $group $check $block $model $difference $port]
    }
}

# Slew at the block's pins
# The interpolation allowance rests on the tables between the slews that the top's drivers give here.
set input_slew 0.0
foreach pin [get_pins u_block/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [regsub {^u_block/} [get_full_name $pin] {}]
    set slow [get_property $pin slew_max]
    if {$name eq "core_clk"} {
        set clock_slews [list [get_property $pin slew_min] $slow]
        puts $report [format "slew %s %.2f %.2f" $name {*}$clock_slews]
    } else {
        puts $report [format "slew %s %.2f" $name $slow]
        if {$slow > $input_slew} {
            set input_slew $slow
            set input_slew_port $name
        }
    }
}
if {[info exists clock_slews] && [info exists input_slew_port]} {
    puts [format "  slew at the pins: clock %.1f to %.1f ps, inputs up to %.1f ps at %s" {*}$clock_slews \
        $input_slew $input_slew_port]
} else {
    fail "no slew at the block's clock or input pins"
}

# Clock latency
# The latency at the block's clock pin comes from the top's driver, the rest from the model's clock tree
# figures at the slew that the driver gives. Both sides are measured without the derates, as the model's
# figures are.
unset_timing_derate
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> model_earliest model_latest]} {
    fail "no rising latency at the top:\n$text"
} else {
    set allowed [expr {$interpolation + $clock_wire}]
    foreach {name block model} [list earliest $block_earliest $model_earliest latest $block_latest $model_latest] {
        set difference [expr {$model - $block}]
        puts $report [format "core_clk %s %.2f %.2f %+.2f %.2f" $name $block $model $difference $allowed]
        puts [format "  clock %-9s %10.2f %10.2f %+10.2f" $name $block $model $difference]
        if {abs($difference) > $allowed} {
            fail [format "core_clk %s arrival %.2f ps through the model, %.2f ps in the block (%+.2f ps, %.2f allowed)" \
                $name $model $block $difference $allowed]
        }
    }
}
close $report

if {$failures} {
    puts "Model timing at $label: FAIL, $failures items"
    exit 1
}
puts [format "Model timing at %s: PASS, every difference within %.1f ps and its wires (clock port %.2f ps)" \
    $label $interpolation $clock_wire]
