# ============================================================================
# snf_part_shift.sdc : partition constraints, scan shift mode
# ============================================================================

set scan_period 40.0

# ---------------------------------------------------------------- test controls
# Shift mode: every scan flop takes its scan input, and the clock gates
# pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The top's reset bypass passes its rst_n pin, which the tester holds
# inactive for the whole of a shift.
set_case_analysis 1 [get_ports rst_n]

# ---------------------------------------------------------------- clocks
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---------------------------------------------------------------- functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while it shifts. They keep a half-period budget so that no output is left
# unconstrained.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set half [expr {0.5 * $scan_period}]

set shift_inputs [get_ports {rst_n in_* cfg_* blk_grant}]
set_input_delay {*}$scan -max $half $shift_inputs
set_input_delay {*}$scan -min 0.0   $shift_inputs

set shift_outputs [get_ports {stat_* blk_valid blk_last blk_data[*]}]
set_output_delay {*}$scan -max $half $shift_outputs
set_output_delay {*}$scan -min 0.0   $shift_outputs
