# ============================================================================
# snf_part_func.sdc : partition constraints, functional mode
# ============================================================================

set core_period 8.62

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Both sides of the boundary register every port, so each side gets half
# the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set half [expr {0.5 * $core_period}]

# Controls
# The top drives rst_n straight from its synchronizer and the scan controls
# from its own pins, with no logic on the way, so they get a quarter period
# and the reset and scan-enable trees get the rest.
set controls [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $controls
set_input_delay {*}$core -min 0.0                          $controls

# Core inputs
set core_inputs [get_ports {in_* cfg_* blk_grant}]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0.0   $core_inputs

# Core outputs
set core_outputs [get_ports {stat_* blk_valid blk_last blk_data[*]}]
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0.0   $core_outputs

# Scan ports
# The top wires scan_in and scan_out straight to its own pins, whose
# budgets take half the period, so the top's wire and buffers must come out
# of the partition's half. The partition keeps 40% of the period.
set scan_budget [expr {0.60 * $core_period}]
set_input_delay  {*}$core -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0.0          [get_ports scan_in[*]]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0          [get_ports scan_out[*]]
