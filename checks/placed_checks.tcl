# Checks of the placed database before it goes on to the clock tree

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

read_db $::env(PLACED_DB)
foreach lib $::env(PLACED_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# Objects named by the constraints
# A pattern that matches nothing is only a warning of the timer, so the warnings given while the SDC is
# read are kept and searched.
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(PLACED_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} {
    fail "the SDC stops: $message"
}
foreach line [split $sdc_log \n] {
    if {[string match "*not found*" $line]} {
        fail "the SDC names an object that does not exist: $line"
    }
}

# Unconstrained endpoints
# The timer also lists an endpoint that only a set_max_delay from an unclocked port reaches, such as the
# first stage of the reset synchronizer, although it times that path. An endpoint therefore counts as
# unconstrained only when no timed path ends at it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set listed {}
set in_list 0
foreach line [split $setup_log \n] {
    if {[string match "*unconstrained endpoint*" $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    } else {
        set in_list 0
    }
}
set unconstrained 0
foreach name $listed {
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
        set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        fail "unconstrained endpoint $name"
        incr unconstrained
    }
}
puts "Endpoints: [llength $listed] listed by check_setup, $unconstrained without a timed path"

# Standard cells
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Macros
# Each macro is fixed, inside the die and on the manufacturing grid, in an orientation that its LEF allows,
# and overlaps no other instance.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set master [$macro getMaster]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name reaches outside the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    set orient [$macro getOrient]
    set needs [dict get {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 R90 MXR90 {X R90} MYR90 {Y R90}} $orient]
    foreach symmetry $needs {
        if {![$master getSymmetry$symmetry]} {
            fail "macro $name is $orient, which its LEF does not allow"
        }
    }
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set other [$inst getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] \
                && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            fail "macro $name overlaps [$inst getName]"
        }
    }
}
puts "Macros: [llength $macros] checked"

# Supply pins
# Every supply pin of every instance is on a supply net of its own kind, every supply net has a pin of the
# block, and its shapes reach every instance.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are open"
}
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {[llength [$net getBTerms]] == 0} {
        fail "supply net [$net getName] has no pin of the block"
    }
    if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
        fail "supply net [$net getName] does not reach every instance"
    }
}
if {$supply_nets < 2} {
    fail "the block has $supply_nets supply nets"
}

puts "Placed checks: $failures failures"
if {$failures > 0} {
    exit 1
}
