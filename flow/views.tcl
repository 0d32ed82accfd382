# Hand-off views of the routed block, in one session for each corner or mode

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# Constraints without the driving cells, which the model would otherwise count into every arc. The
# reference register of the port budgets is picked on extracted timing, and the output loads are timed
# only once the parasitics are read after them, so the SPEF is read on both sides of the SDC.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Timing model
# Only this session's corner is loaded. With both corners loaded, the fast model took the slow
# clock-to-output, which would hide hold misses at the chip's top.
if {[info exists ::env(VIEW_MODEL)]} {
    write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] $::env(VIEW_MODEL)
}

# Constraints as timed, with each budget's reference register named
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# Abstract
# Every layer that the block uses is obstructed over the whole die, less three kinds of hole. The
# keep-out is open on M1 to M8 and on the threshold implants, and the corridor on M5 to M7, for the top's
# wires. Each pin is open on its own layer, with the layer's spacing around it, so that the top's wire
# can land on it without meeting the obstruction.
proc rect_minus {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set my0 [expr {max($y0, $hy0)}]
    set my1 [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $my0 $hx0 $my1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $my0 $x1 $my1] }
    return $pieces
}

if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set holes [dict create]

    # Keep-out and corridor, as the floorplan's obstructions off the macros give them
    source [file join [file dirname [info script]] openings.tcl]
    foreach box [floorplan_openings $block] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend holes $layer $rect
        if {$layer eq "M8"} {
            set keepout $rect
        }
    }
    foreach layer {LVTN LVTP SLVTN SLVTP} {
        dict lappend holes $layer $keepout
    }

    # Pins
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                dict lappend holes [$layer getName] [list \
                    [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
                    [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
            }
        }
    }

    set unit [$block getDbUnitsPerMicron]
    set whole_lef [file rootname $::env(VIEW_LEF)]_whole.lef
    write_abstract_lef -bloat_occupied_layers $whole_lef
    set input [open $whole_lef r]
    set output [open $::env(VIEW_LEF) w]
    set in_obs 0
    set layer ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$in_obs && [dict exists $holes $layer] \
                && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rects [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $unit)}}]]
            foreach hole [dict get $holes $layer] {
                set remaining {}
                foreach rect $rects {
                    lappend remaining {*}[rect_minus $rect $hole]
                }
                set rects $remaining
            }
            foreach rect $rects {
                puts $output "${indent}RECT [join [lmap value $rect {format %.3f [expr {double($value) / $unit}]}]] ;"
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $whole_lef
}
