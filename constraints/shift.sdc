# TKLink scan shift mode, times in ps and loads in fF

# core_clk at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Drivers and loads seen from the chip's top level
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
# The tester gets 30% of the shift period on each side. A chain's first and last hop need far less than
# the rest, and the same share on the functional ports keeps their paths timed while they toggle.
# scan_en is timed as an input here rather than held. The tester changes it between shift and capture on
# the shift clock, so it takes the same budget, and its tree to every scan flip-flop is timed.
set shift_inputs [get_ports {scan_in[*] scan_en trk_valid trk_data[*] clu_valid clu_data[*] adv_en}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [get_ports {scan_out[*] lnk_valid lnk_data[*]}]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# Reset
# rst_n has no clock at the chip level and enters a two-flop synchronizer, so it gets no port budget.
# We bound the wire from the south pin to the first stage instead, and drop the hold check, which has no
# launching edge to count from.
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
