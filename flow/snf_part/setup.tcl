# ============================================================================
# setup.tcl : snf_part settings by flow stage
# ============================================================================

set design           snf_part
set clock_period     8.62

# ---------------------------------------------------------------- views
# Hardened blocks are read from their own LEF and Liberty views.
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set hardened_blocks  {}

# Cells that repair and the resizer leave alone
set flow_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------- constraints
# The flow times the functional mode. scan_mode must stay at 0 here,
# because the reset bypass would otherwise put the pin in front of every
# reset and front-end clear. Shift paths get their hold repair after the
# tree, against the shift mode.
set flow_sdc         {sdc/snf_part_func_case.sdc sdc/snf_part_func.sdc}

# ---------------------------------------------------------------- floorplan
# Die height is a multiple of 15.12 um, so rows and reserved Metal5 tracks
# keep one phase in every placed copy. The outline is derived in the
# specification from the routed cell areas.
set die_width        1207.68
set die_height       2071.44
set core_margin_x    4.80
set core_margin_y    15.12
set macro_halo       10.08
set macro_orientations {R0 MX}
set pin_side_channel 15.12
set east_column_min  220
# Three macro belts: overlap SRAM, delay and reorder SRAMs back to back,
# spectra SRAM. The logic bands between them take their heights from the
# cell areas of the units that each band holds.
# Synthesis leaves the units' output registers at the top level, so the
# output band also names those of the reorder, header and stream fields.
# The output band holds the pin rows of both two-port SRAMs, which face
# each other across it, so it is never made lower than output_band_min.
set output_band_min  360
set band_units {
  transform {u_olap u_ctrl u_fft}
  output    {u_reorder u_tracker u_mask u_discard u_spectra_sram
             reorder_ spectra_ beat_ fill_ hdr_ blk_ stat_ pass_}
}

# Floorplan targets held by scripts/check_floorplan.tcl
set max_utilization  0.60
set macro_order      {*olap_sram* u_fft* *reorder_sram* *spectra_sram*}
set pin_sides {
  in_*     south east_column
  cfg_*    south east_column
  stat_*   south east_column
  scan_*   south east_column
  core_clk south east_column
  rst_n    south east_column
  blk_*    north east_column
}

# ---------------------------------------------------------------- grid
set grid_pin_layer   TopMetal1
set top_strap_width  2.20
set top_strap_pitch  60.48
set m5_strap_width   1.00
set m5_strap_pitch   30.24

# ---------------------------------------------------------------- reports
# Structures whose worst path is reported by name after placement
set path_reports {
  sram_read    macro_read {*_sram*u_macro *u_delay*u_macro}
  multipliers  registers  {u_fft/*twiddle*}
  log_power    registers  {u_tracker/*logpow*}
  mask_scaling registers  {u_mask/*}
  block_stream to_port    {blk_*}
}

# ---------------------------------------------------------------- placement
set scan_chains      4
set timing_driven    1
# The target density is the padded cell area over the free core area plus
# this margin. A stock 0.72 packed the centre and left the east column's
# corners empty (run snf_part_detour).
set place_density    {}
set density_margin   0.10
set max_displacement 500
