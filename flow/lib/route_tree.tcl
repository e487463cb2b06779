# ============================================================================
# route_tree.tcl : clock tree nets alone on the clock layers
# ============================================================================

# The route stage's middle session (see clock_guides.tcl): it reads the
# globally routed database, routes the tree nets without a hardened
# block's pin on Metal4 and Metal5 only, and writes the database for the
# detailed route of the other nets.
source flow/lib/common.tcl
source flow/$block_name/clock.tcl
source flow/lib/clock_guides.tcl

load_stage $::env(SESSION_IN) {slow} 0
route_tree_alone [tree_first_nets [clock_tree_nets]] [list -output_drc $reports/route_tree_drc.rpt \
  -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)]
write_db $::env(SESSION_OUT)
