# ============================================================================
# snf_top_func_case.sdc : top-level functional mode settings
# ============================================================================

# ---------------------------------------------------------------- test controls
# Functional mode: the scan muxes select the data inputs, the reset
# synchronizers are in the path, and the clock gates obey their functional
# enable only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
