# ============================================================================
# snf_part_func_case.sdc : partition functional mode settings
# ============================================================================

# ---------------------------------------------------------------- test controls
# Functional mode: the scan muxes select the data inputs, and the clock
# gates obey their functional enable only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
