# Scan shift mode constraints

set shift_period 10000
set shift_half [expr {$shift_period / 2}]

# Create clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chains in shift
# The tester holds scan_enable high for the whole shift, so every scan flop
# takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# Hold the resets inactive
# The tester keeps both reset pins high while it shifts, so the reset
# synchronizers never clear a flop under a shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10 % because their Liberty has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock: scan chains 0 to 6
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $shift_half $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $shift_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Ring clock: scan chain 7
set_input_delay {*}$ring_outside -max $shift_half [get_ports scan_in[7]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$ring_outside -max $shift_half [get_ports scan_out[7]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[7]]

# Functional ports
# The tester holds the functional inputs steady and ignores the functional
# outputs while it shifts, so they have no budget in this mode. Bound their
# paths by one shift period and drop the hold check of the inputs.
set functional_inputs [get_ports {request_* resolve_valid resolve_data[*] ring_in_*}]
set functional_outputs [get_ports {response_* resolve_ready ring_out_*}]
set_max_delay $shift_period -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay $shift_period -ignore_clock_latency -to $functional_outputs

# Clock domain crossings
# The tester runs the two clocks without a fixed phase, and no chain mixes the
# domains. Bound the functional paths between them by one shift period and drop
# their hold check, which has no meaning between unrelated clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
