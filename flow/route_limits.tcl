# Slew and load limits after the hold repair of global routing

# Hold repair after global routing ignores slew and load. The SRAMs' pin channels are closed to cells, so a
# delay cell on a macro input stands at the channel's mouth and drives the whole wire up the channel, and
# HB1xp67 to HB4xp67 all drive as xp67. Some had 430 ps of slew at SS against a limit of 320. We repair
# the limits again with a margin for extraction, whose slews came out up to 12% above the global routes'
# on 99 in 100 nets over 100 ps. That repair shortens some hold paths, so hold is repaired where it now
# misses the margin, and the limits once more for the new delay cells.
set limit_margin 20

proc legalize_and_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

repair_design -slew_margin $limit_margin -cap_margin $limit_margin
legalize_and_reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
legalize_and_reroute
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
legalize_and_reroute
