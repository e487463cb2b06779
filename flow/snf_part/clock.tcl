# ============================================================================
# clock.tcl : snf_part clock tree settings
# ============================================================================

# ---------------------------------------------------------------- tree
# The Liberty fanout limit of 8 binds the clock nets too, so leaves hold
# eight sinks at most, and the upper levels take a buffer every 200 um,
# which cut the registers' insertion delay by 0.3 ns against 100 um. The
# root sits at core_clk in the east column.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200

# Leaves are sized down while every sink stays within 80 ps at the slow
# corner on placement estimates. Routed leaves of buf_16 came out under
# 40 ps at the typical corner, against the clock slew limit of 150 ps.
set leaf_slew_limit      0.08
set leaf_span            120

# ---------------------------------------------------------------- macros
# The SRAM clock pins take an early branch, 0.6 ns ahead of the registers'
# mean, because their read access leaves about 1.2 ns for wire, skew and
# setup at the capture flops, and their write inputs need up to 0.89 ns of
# hold.
set cts_macro_buffer     sg13g2_buf_8
set cts_early_sinks {
  *olap_sram*            0.60
  u_fft*                 0.60
  *reorder_sram*         0.60
  *spectra_sram*         0.60
}

# ---------------------------------------------------------------- repair
set cts_hold_margin      0.05

# ---------------------------------------------------------------- yield rule
# Nets that drive clock buffers, clock gates or a partition clock pin route
# on Metal4 and Metal5 only, beyond pin access. This must be set after the
# tree is built and before global routing.
set clock_layers         Metal4-Metal5
