# ============================================================================
# snf_top_func.sdc : top-level constraints, functional mode
# ============================================================================

set core_period 8.62

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The chip divides core_clk by two with rising edges aligned and brings the
# result in on its own pin, so axi_clk is a generated clock on that port.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
  [get_ports axi_clk]

set_clock_uncertainty -setup 0.26 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk axi_clk}]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------- ADC bus
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $adc_inputs
set_input_delay {*}$core -min 0.0                          $adc_inputs

# ---------------------------------------------------------------- output stream
# The framer takes the stream straight into its CRC, so it leaves only 35%
# of the period on out_ready and on the outputs.
set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core -min 0.0                          [get_ports out_ready]

set stream_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core -max [expr {0.65 * $core_period}] $stream_outputs
set_output_delay {*}$core -min 0.0                          $stream_outputs

# ---------------------------------------------------------------- AXI4-Lite
set axi_period [expr {2 * $core_period}]

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0.0                         $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0.0                         $axi_outputs

# ---------------------------------------------------------------- scan ports
# In this mode scan_out carries the last flop of each chain, which is an
# ordinary core register, so it gets a half-period budget.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0.0                          $scan_inputs

set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0                          [get_ports scan_out[*]]

# ---------------------------------------------------------------- resets
# rst_n and axi_rst_n are asynchronous and enter only through two-flop
# synchronizers. Each gets an arrival at its own clock, so that its first
# stage is timed at all, and then a bound in place of the cycle: it keeps
# the wire to the first stage short, and hold is not checked because the
# synchronizer absorbs any arrival. The arrival counts from the clock edge
# itself, not from the registers' mean clock arrival: the bound ignores clock
# latency, and a reference pin would start the path at the tree's latency.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk  0.0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency [expr {0.50 * $core_period}] \
  -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
