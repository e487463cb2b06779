# ============================================================================
# route_rc.tcl : the top's route stage, wire estimate and AXI margin
# ============================================================================
# Sourced by before_global_route (flow/snf_top/eco.tcl) in the route stage
# alone, which reads it as an input of its own. The later stages read the
# extracted parasitics and the constraints again, so nothing here reaches
# them except through the repair that it steers.

# ---------------------------------------------------------------- Metal5
# The platform's layer table gives Metal5 0.0857 fF/um. A least-squares fit
# of the extracted capacitance (reference rules, typical) against each
# net's routed length per layer, over the 3,745 nets of 200 um or more in
# the final top of run clean_1_10, gives 0.168 fF/um on Metal5 (Metal2 to
# Metal4: 0.094, 0.197 and 0.140 fF/um, against the table's 0.169, 0.183
# and 0.166). The long nets of the top run on Metal5, so global route
# estimated them at half their load: on the AXI read decode path from
# s_axi_araddr[3] to u_regs/part_word[1][9]_reg, a sg13g2_buf_4 net of
# 1.2 mm read 0.126 pF at global route and 0.354 pF once routed, and the
# path went from +0.60 ns to -0.641 ns. Sign-off scales the reference
# capacitance by 1.12 at slow and 0.88 at fast, and so does the estimate
# here. With 0.190 fF/um at both corners, a trial of the route stage on
# clean_1_10's clock tree database read that path at -0.403 ns before
# repair (run snf_top_m5_estimate).
set metal5_capacitance 1.68e-04
set capacitance_scale {slow 1.12 fast 0.88}
dict for {corner scale} $capacitance_scale {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 \
    -capacitance [expr {$metal5_capacitance * $scale}] -corner $corner
}
utl::info FLW 119 [format "route stage: Metal5 estimated at %.3f fF/um (slow) and %.3f fF/um (fast)" \
  [expr {$metal5_capacitance * 1.12e3}] [expr {$metal5_capacitance * 0.88e3}]]

# ---------------------------------------------------------------- AXI margin
# With the corrected estimate the same path still read 0.24 ns less once
# routed than at global route (-0.403 ns against clean_1_10's -0.641 ns
# on the same netlist), and the AXI endpoints differ in what routing
# costs them: in a trial that gave axi_clk 0.8 ns of margin here without
# the corrected estimate, the worst three AXI endpoints, all above
# +1.0 ns after repair at global route, read -0.41, -0.32 and -0.31 ns
# once routed (run snf_top_axi_margin). The route stage therefore times
# axi_clk with axi_route_margin, about twice the loss measured with the
# corrected estimate, more setup uncertainty than the functional
# constraints give it, so that its repair, which can still buffer, leaves
# the AXI paths that much more slack.
set axi_route_margin 0.5
set file [open sdc/snf_top_func.sdc]
set text [read $file]
close $file
if {![regexp {\nset_clock_uncertainty -setup (\S+) \[get_clocks \{[^\}]*axi_clk} $text -> base]} {
  utl::error FLW 117 "sdc/snf_top_func.sdc: no setup uncertainty for axi_clk"
}
set_clock_uncertainty -setup [expr {$base + $axi_route_margin}] [get_clocks axi_clk]
utl::info FLW 118 [format "route stage: axi_clk timed with %.2f ns of setup uncertainty" \
  [expr {$base + $axi_route_margin}]]
