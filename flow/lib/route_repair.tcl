# ============================================================================
# route_repair.tcl : tree nets routed again on the clock layers, and fill
# ============================================================================

# A routing session of the route stage, and of the finish stage
# after its ECO. Every detailed route in the signals' layer range (the
# signal pass, its antenna repair, the ECO) reroutes the tree nets that a
# violation lies on, and moved 10 tree nets down to Metal2 and Metal3 in
# the partition's signal pass (68 shapes, partition trial of the tree
# spacing rule). This session routes those nets again alone on Metal4 and
# Metal5 (see clock_guides.tcl), repairs antennas, places fill and writes
# SESSION_OUT for route_fix.tcl. REPAIR_STAGE names the stage.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/clock_guides.tcl

set stage $::env(REPAIR_STAGE)
set ::clock_tree_built 1
load_stage $::env(SESSION_IN) {slow fast} 0
# The port budgets are set from the registers' mean clock arrival when the
# constraints are read, on the placement's estimate as in the sessions
# before.
estimate_parasitics -placement
read_constraints $flow_sdc
# The tree repair routes on the clock layers alone, so a violation between
# a tree net's pin access and a signal wire beside it can't be mended
# here: at the top of run clean_1_9 the repair went 14, 9, 8, 6 and 6
# violations in its first five passes, and its sixth ran for over 30
# minutes on the same 6 (two pins, each beside a signal wire on Metal3).
# Ended after five passes, the top's repair of run clean_1_10 went 70 and
# 26 violations and then ran its third pass on one thread for over 18
# minutes. The session therefore ends after two passes, and the next one
# (route_fix.tcl) mends what is left in the signals' layer range. Its
# report is written afresh, so that an old one is never read.
set tree_repair_end_iter 1
set drc_report $reports/${stage}_tree_repair_drc.rpt
file delete -force $drc_report
set route_options [list -output_drc $drc_report -verbose 1 \
  -droute_end_iter [expr {min($::env(ROUTE_END_ITER), $tree_repair_end_iter)}]]

# ---------------------------------------------------------------- tree repair
# The moved nets lose the tree's spacing rule (see route_tree.tcl) for
# their new routes, as the ECO's nets do (finish.tcl). With the rule, the
# partition's 12 moved nets of run snf_part_credits went from 261 to 42
# and 51 violations, and the router's next pass then ran on one thread
# for over 25 minutes; without it, the same repair went 224, 8, 7 and 0
# and left no tree net on Metal1 to Metal3 (run snf_part_tree_rule).
set tree_nets [tree_first_nets [clock_tree_nets]]
set spaced 0
foreach net [misrouted_tree_nets $tree_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr spaced
  }
}
utl::info FLW 105 "spacing rule dropped from $spaced moved tree nets for the tree repair"
reroute_tree_nets $tree_nets $route_options

# Diodes for the rerouted nets route in this session's layer range, which
# is the clock layers' with pin access below.
set antennas [check_antennas]
if {$antennas} {
  remove_fillers
}
for {set pass 0} {$pass < 2 && $antennas} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
  detailed_route {*}$route_options
  set antennas [check_antennas]
}
set left [llength [misrouted_tree_nets $tree_nets]]
if {$left} {
  utl::warn FLW 98 "$left clock tree nets keep Metal1 to Metal3 wire beyond pin access"
}

# ---------------------------------------------------------------- fill
# Plain fill only: decap cells placed after routing break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Diodes that antenna repair adds after routing may stand next to a padded
# cell. The database is still written, and the yield rule count reports
# each such miss.
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 62 "placement check after fill: $message"
}
global_connect
check_supply_pins

write_db $::env(SESSION_OUT)
