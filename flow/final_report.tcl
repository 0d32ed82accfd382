# Final summary on extracted parasitics

# The stock report reads the parasitics once. We read them for each corner, so that hold at the fast
# corner is timed as the sign-off times it.
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $::env(REPORTS_DIR)/6_final_summary.txt w]
foreach line [list \
    [format "Cells %d (no fill, decap or tap), %.1f um2" $cells $cell_area] \
    [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]] \
    [format "Hold at slow: worst %.1f ps, TNS %.1f ps" [worst_slack -min -scene slow] [total_negative_slack -min -scene slow]] \
    [format "Hold at fast: worst %.1f ps, TNS %.1f ps" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]] {
    puts $out $line
    puts $line
}
close $out
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $::env(REPORTS_DIR)/6_final_worst_path.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/6_final_worst_hold.txt
