# ============================================================================
# clock.tcl : snf_part clock tree settings
# ============================================================================

# ---------------------------------------------------------------- tree
# The Liberty fanout limit of 8 binds the clock nets too, so leaves hold
# eight sinks at most. The root sits at core_clk in the east column.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_buffer_distance  100

# The SRAM clock pins take an early branch, because their read access
# leaves about 1.2 ns for wire, skew and setup at the capture flops.
set cts_early_sinks      {*olap_sram* u_fft* *reorder_sram* *spectra_sram*}

# ---------------------------------------------------------------- yield rule
# Nets that drive clock buffers, clock gates or a partition clock pin route
# on Metal4 and Metal5 only, beyond pin access. This must be set after the
# tree is built and before global routing.
set clock_layers         Metal4-Metal5
