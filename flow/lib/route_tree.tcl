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

# Routed alone first, the long tree nets took the shortest tracks, and the
# signals then filled the tracks beside them: a 1.06 mm belt gateway net
# rose from 145.5 to 172.2 fF and failed the partition's clock slew (run
# exp_tree_first). The tree nets therefore keep twice the spacing on the
# clock layers.
# A level may leave the rule out (tree_spacing_rule 0 in its clock.tcl).
set tree_nets [tree_first_nets [clock_tree_nets]]
if {![info exists tree_spacing_rule] || $tree_spacing_rule} {
  create_ndr -name tree_space -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *1}
  set tree_rule [[ord::get_db_block] findNonDefaultRule tree_space]
  foreach net $tree_nets {
    $net setNonDefaultRule $tree_rule
  }
  utl::info FLW 100 "[llength $tree_nets] tree nets keep twice the spacing on Metal4 and Metal5"
}
route_tree_alone $tree_nets [list -output_drc $reports/route_tree_drc.rpt \
  -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)]
write_db $::env(SESSION_OUT)
