# ============================================================================
# clock.tcl : snf_top clock tree settings
# ============================================================================

# ---------------------------------------------------------------- tree
# The Liberty fanout limit of 8 binds the clock nets too, so leaves hold
# eight sinks at most, and the upper levels take a buffer every 200 um,
# which cut the registers' insertion delay by 0.3 ns against 100 um. The
# root sits at core_clk at the south center.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200

# ---------------------------------------------------------------- partitions
# Each partition's clock pin is fed ahead of the top's registers by the
# mean insertion delay of the partition's registers, which its abstract
# writes beside the slow view.
set view [open $build_root/snf_part/views/snf_part_slow.insertion]
set partition_insertion [string trim [read $view]]
close $view
utl::info FLW 56 [format "partition insertion delay %.3f ns" $partition_insertion]

# ---------------------------------------------------------------- macros
# The SRAM clock pins take an early branch, 0.6 ns ahead of the registers'
# mean, because their read access leaves about 1.2 ns for wire, skew and
# setup at the capture flops.
set cts_macro_buffer     sg13g2_buf_8
set cts_early_sinks [list \
  *outbuf_sram_lo*       0.60 \
  *outbuf_sram_hi*       0.60 \
  u_part*                $partition_insertion]

# ---------------------------------------------------------------- repair
set cts_hold_margin      0.05

# ---------------------------------------------------------------- yield rule
# Nets that drive clock buffers, clock gates or a partition clock pin route
# on Metal4 and Metal5 only, beyond pin access. This must be set after the
# tree is built and before global routing.
set clock_layers         Metal4-Metal5
