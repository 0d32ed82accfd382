# Synthesis by tools/synth.tcl once more, with the inner stages that guide eqcheck
# -stages leaves the netlist as it is, so this run must give the flow's netlist byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] .. synth.tcl]
