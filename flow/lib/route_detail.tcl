# ============================================================================
# route_detail.tcl : detailed route of the other nets and antennas
# ============================================================================

# The route stage's third session: it reads the database with the tree
# nets routed (route_tree.tcl) and writes the database for the tree repair
# (route_repair.tcl).
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/crossings.tcl
source flow/lib/clock_guides.tcl

set ::clock_tree_built 1
load_stage $::env(SESSION_IN) {slow fast} 0
estimate_parasitics -placement
read_constraints $flow_sdc
set trial [info exists ::env(ROUTE_TRIAL)]
set route_options [list -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)]

# ---------------------------------------------------------------- detailed route
# The feed nets to a hardened block's clock pin route here with the
# signals, with their guides cut to pin access for this pass only, so
# that they climb to the clock layers within the pin access window (run
# exp_tree_first: 8 shapes of 2 to 16 um on Metal2 and Metal3 at the
# top, with the global router's guides). The global router's guides are
# put back before antenna repair, which rebuilds routes from them.
set feed_nets {}
set tree [dict create]
foreach net [tree_first_nets [clock_tree_nets]] {
  dict set tree [$net getName] 1
}
foreach net [clock_tree_nets] {
  if {![dict exists $tree [$net getName]]} {
    lappend feed_nets $net
  }
}
set feed_guides [clip_keeping_stock $feed_nets $clock_access_margin]
# Routed together with the signals, one of the four top feed nets found the
# Metal3 tracks beside its pin taken by signal runs along the partition's
# edge and climbed 2.25 um from the pin (trial of the tree repair at the
# top), so the feed nets route first, alone, in this session's layer
# range; the signals then route around them.
if {[llength $feed_nets]} {
  route_alone $feed_nets $route_options
}
detailed_route {*}$route_options
restore_guides $feed_guides

# Diodes added after detailed routing need another pass of the router.
# The guides keep the accepted overflow, which the router refuses
# (DRT-0352) unless the repair accepts it too.
for {set pass 0} {!$trial && $pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
  detailed_route {*}$route_options
}
write_db $::env(SESSION_OUT)
