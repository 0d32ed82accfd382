# Hand-off views of the routed block for one corner
# Each corner is written in a session of its own. With both corners loaded, the fast model took the slow
# clock-to-output, which would hide hold misses at the chip's top.

# The abstract's merged obstructions close the keep-out and the corridor, which belong to the chip's top.
# We cut every obstruction that the layout itself has there (keep-out on M1 to M7, corridor on M5 to M7)
# out of the abstract's obstructions on the same layer, and on M8 and the implant layers for the keep-out.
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

proc cut_lef_holes {in_file out_file} {
    set block [ord::get_db_block]
    set holes [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        dict lappend holes $layer [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    set keepout [lindex [dict get $holes M1] 0]
    foreach layer {M8 LVTN LVTP SLVTN SLVTP} {
        dict lappend holes $layer $keepout
    }

    set input [open $in_file r]
    set output [open $out_file w]
    set in_obs 0
    set layer ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$in_obs && [dict exists $holes $layer] && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rects [list [list $x0 $y0 $x1 $y1]]
            foreach hole [dict get $holes $layer] {
                set remaining {}
                foreach rect $rects {
                    lappend remaining {*}[rect_minus $rect $hole]
                }
                set rects $remaining
            }
            foreach rect $rects {
                puts $output "${indent}RECT [join $rect { }] ;"
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Constraints without the driving cells, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name tklink_$corner $out/tklink_$corner.lib

# Corner-free views, written once
if {$corner eq "slow"} {
    write_abstract_lef $out/abstract.lef
    cut_lef_holes $out/abstract.lef $out/tklink.lef
    file delete $out/abstract.lef
    write_verilog $out/tklink.v
    write_sdc -no_timestamp $out/tklink_func.sdc
}
