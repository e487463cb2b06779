# ============================================================================
# route_detail.tcl : detailed route of the other nets, antennas and fill
# ============================================================================

# The route stage's last session: it reads the database with the tree nets
# routed (route_tree.tcl) and writes 5_route.odb.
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
detailed_route {*}$route_options

# Diodes added after detailed routing need another pass of the router.
# The guides keep the accepted overflow, which the router refuses
# (DRT-0352) unless the repair accepts it too.
for {set pass 0} {!$trial && $pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.rpt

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

# ---------------------------------------------------------------- checks
report_cell_counts $reports/route_cells.rpt
write_db $::env(SESSION_OUT)

# Extraction drops the router's patches, so it comes after the database is
# written.
write_corner_spefs $build/5_route {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
report_stage_timing route
report_stage_hold route
report_named_paths $reports/route_paths.rpt
