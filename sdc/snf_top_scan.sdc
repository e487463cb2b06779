# ============================================================================
# snf_top_scan.sdc : top-level scan ports, scan shift mode
# ============================================================================

set scan_period 40.0

# ---------------------------------------------------------------- scan chains
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set half [expr {0.5 * $scan_period}]

set_input_delay {*}$scan -max $half [get_ports scan_in[*]]
set_input_delay {*}$scan -min 0.0   [get_ports scan_in[*]]

set_output_delay {*}$scan -max $half [get_ports scan_out[*]]
set_output_delay {*}$scan -min 0.0   [get_ports scan_out[*]]
