# ============================================================================
# synth.tcl : snf_top synthesis settings
# ============================================================================

set design           snf_top
set clock_period     8.62

# ---------------------------------------------------------------- synthesis
# The partitions are read as black boxes.
set blackbox_modules {snf_part}
set keep_units       {snf_frontend snf_median snf_merge snf_outbuf snf_regs}
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
