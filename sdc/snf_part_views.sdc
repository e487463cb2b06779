# ============================================================================
# snf_part_views.sdc : partition clock for its timing views
# ============================================================================

# ---------------------------------------------------------------- clocks
# No driving cell on any port: the views are characterized from the pins,
# so that the top's own tree and drivers are not counted twice.
create_clock -name core_clk -period 8.62 [get_ports core_clk]
