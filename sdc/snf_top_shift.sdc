# ============================================================================
# snf_top_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set scan_period 40.0

# ---------------------------------------------------------------- test controls
# Shift mode: every scan flop takes its scan input, the reset synchronizers
# are bypassed and the clock gates pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive for the whole of a shift. With the
# synchronizers bypassed, a reset edge would reach every flop's reset pin
# in the cycle it arrives, which no shift pattern uses.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# ---------------------------------------------------------------- clocks
create_clock -name scan_clk -period $scan_period [get_ports {core_clk axi_clk}]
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
# The tester holds the functional inputs while it shifts and ignores the
# functional outputs. They keep a half-period budget so that no
# output is left unconstrained.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set half [expr {0.5 * $scan_period}]

set shift_inputs [get_ports {rst_n axi_rst_n adc_valid adc_data[*] out_ready
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$scan -max $half $shift_inputs
set_input_delay {*}$scan -min 0.0   $shift_inputs

set shift_outputs [get_ports {out_data[*] out_valid out_last s_axi_awready
  s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$scan -max $half $shift_outputs
set_output_delay {*}$scan -min 0.0   $shift_outputs
