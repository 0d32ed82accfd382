# TKLink functional mode, times in ps and loads in fF

# core_clk
# The layout is built for the 1.2 GHz grade (833 ps). Sign-off of the 1.06 GHz grade sets
# CORE_CLK_PERIOD to 943, and every other constraint stays the same in both grades.
set core_clk_period 833
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD)
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so we derate them by 10% in both directions at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable held low, since shift is timed in its own mode and scan_en is 0 in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads seen from the chip's top level
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Track stream
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$outside -max 425 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs

# Cluster stream
set cluster_inputs [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$outside -max 375 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs

# Advance enable
set_input_delay {*}$outside -max 470 [get_ports adv_en]
set_input_delay {*}$outside -min 0 [get_ports adv_en]

# Link records
set link_outputs [get_ports {lnk_valid lnk_data[*]}]
set_output_delay {*}$outside -max 470 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports
# The chains do not shift in this mode, but scan_in still reaches each chain's first scan input and the last
# flip-flop still drives scan_out, so both stay timed. Their budget is 30% of the 1.06 GHz period in both
# grades, so that the top has one set of budgets.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 283 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 283 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
# rst_n has no clock at the chip level and enters a two-flop synchronizer, so it gets no port budget.
# We bound the wire from the south pin to the first stage instead, and drop the hold check, which has no
# launching edge to count from.
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
