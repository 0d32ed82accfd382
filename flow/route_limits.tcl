# Repair after global routing, with the slew and load limits of the delay cells it adds

# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR) and done here. Its hold repair keeps
# slack in hand at every end that already meets the margin, and on the global routes' clock estimate it
# padded about 1,990 settings-copy ends of the derivative that met the margin by 1 to 8 ps, one delay
# cell each. The margin alone is kept: ends that meet it get no cell.
proc legalize_and_reroute {{report ""}} {
    global_route -start_incremental
    detailed_placement
    if {$report eq ""} {
        global_route -end_incremental
    } else {
        global_route -end_incremental -congestion_report_file $report
    }
    estimate_parasitics -global_routing
}

repair_design_helper
legalize_and_reroute
repair_timing_helper -setup
legalize_and_reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
legalize_and_reroute

# Limits of the delay cells
# Hold repair ignores slew and load. The SRAMs' pin channels are closed to cells, so a delay cell on a
# macro input stands at the channel's mouth and drives the whole wire up the channel, and HB1xp67 to
# HB4xp67 all drive as xp67. Some had 430 ps of slew at SS against a limit of 320. We repair the limits
# again with a margin for extraction, whose slews came out up to 12% above the global routes' on 99 in
# 100 nets over 100 ps. That repair shortens some hold paths, so hold is repaired where it now misses the
# margin, and the limits once more for the new delay cells.
set limit_margin 20

repair_design -slew_margin $limit_margin -cap_margin $limit_margin
legalize_and_reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
legalize_and_reroute
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
legalize_and_reroute $::env(REPORTS_DIR)/congestion_after_repair.rpt
