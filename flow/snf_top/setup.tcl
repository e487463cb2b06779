# ============================================================================
# setup.tcl : snf_top settings by flow stage
# ============================================================================

set design           snf_top

# The stages that place cells run on 4 threads whatever THREADS says, so
# that the top's placement repeats exactly on any machine; routing takes
# THREADS.
set pinned_threads   4
if {[info exists ::env(STAGE)] && $::env(STAGE) in {floorplan place dplace cts}} {
  set ::env(THREADS) $pinned_threads
}
set clock_period     8.62

# ---------------------------------------------------------------- views
# Hardened blocks are read from their own LEF and Liberty views.
set sram_masters     {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hardened_blocks  {snf_part}

# Cells that repair and the resizer leave alone
set flow_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------- constraints
# The flow times the functional mode. scan_mode must stay at 0 here,
# because the reset bypass would otherwise put the pin in front of every
# reset and front-end clear. Shift paths get their hold repair after the
# tree, against the shift mode.
set flow_sdc         {sdc/snf_top_func_case.sdc sdc/snf_top_func.sdc sdc/snf_top_clear.sdc}

# ---------------------------------------------------------------- floorplan
# Partition origins lie on a 15.12 um y grid, so that their rows and
# reserved Metal5 tracks continue those of the top. The south strip is
# 287 um tall rather than 170, because the front-end slices, the capture
# and the medians need about 0.6 mm2 and spilled into the north strip.
set die_width        5123.04
set die_height       2585.52
set core_margin_x    4.80
set core_margin_y    15.12
set macro_halo       10.08
set macro_orientations {R0 MX}
set partition_x0     70.56
set partition_y      302.40
set partition_pitch  1258.08
set outbuf_clearance 50.40
# The median fences are as tall as the slices' (about 0.125 mm2 each), so
# that the band above the fences runs unbroken along the strip for the
# register block and the nets that cross the strip. At 460.80 x 272.16 um
# they cut the band, and global routing's horizontal overflow gathered at
# their outer edges (run snf_top_second_pass).
set median_fence     {640.32 196.56}
set slice_fence_height 196.56
set fence_gap        10.08

# Floorplan targets held by scripts/check_floorplan.tcl. Utilization counts
# the cells of every level and all 18 macros over the top's core.
set max_utilization  0.52
set macro_order      {u_part0 u_part1 u_part2 u_part3 *outbuf_sram_lo* *outbuf_sram_hi*}
set pin_sides {
  adc_data* south adc_partition
  adc_valid south edge
  core_clk  south edge
  scan_*    south edge
  out_*     north outbuf_gap
  s_axi_*   west  edge
  axi_clk   west  edge
  rst_n     west  edge
  axi_rst_n west  edge
}

# ---------------------------------------------------------------- grid
set grid_pin_layer   TopMetal2
set top_strap_width  2.20
set top_strap_pitch  60.48
set m5_strap_width   1.00
set m5_strap_pitch   30.24
set tm2_strap_width  4.00
set tm2_strap_pitch  60.48

# ---------------------------------------------------------------- reports
# Structures whose worst path is reported by name after placement
set path_reports {
  out_ready    from_port  out_ready
  stream       to_port    {out_*}
  sram_read    macro_read {*outbuf_sram_*u_macro}
  frontend     registers  {*u_frontend*}
  median       registers  {u_median_*}
}

# ---------------------------------------------------------------- placement
set timing_driven    1
# The merge's beat queues (about 1,100 flops) raised the north strip's logic
# beyond what the gap between the output SRAMs holds at a target density of
# 0.60. The placer spread it under the SRAMs, and global routing of the
# placed top then kept 1,177 congested gcells, 1,123 of them over the
# partitions; at 0.70, 25 (run snf_top_north_density).
set place_density    0.70
# Repair may put a buffer in a channel without rows, over 1 mm from the
# nearest row.
set max_displacement 1200
set scan_chains      4
