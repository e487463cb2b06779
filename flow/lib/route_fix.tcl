# ============================================================================
# route_fix.tcl : violations left by the tree repair, mended in the signals' range
# ============================================================================

# The last routing session of the route stage, and of the finish stage
# after the tree repair (route_repair.tcl). The tree repair routes on the
# clock layers alone and ends after five passes, so that a violation
# between a tree net's pin access and a signal wire can remain. When its
# report lists any, or when no report was written, the detailed router
# runs once more in the signals' layer range, with the tree nets' guides
# cut to pin access and lifted to the clock layers (clock_guides.tcl), so
# that it moves the signal wire where it can. A tree net that it still
# moves down is reported, and the yield rule count counts it. Fill stays
# in place: the router draws no cells. REPAIR_STAGE names the stage: the
# route stage also writes its parasitics and timing reports here.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/clock_guides.tcl

set stage $::env(REPAIR_STAGE)
set ::clock_tree_built 1
load_stage $::env(SESSION_IN) {slow fast} 0
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_constraints $flow_sdc

# Violations in the tree repair's report, or -1 where it wrote none
proc repair_violations {file} {
  if {![file exists $file]} {
    return -1
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set repair_report $reports/${stage}_tree_repair_drc.rpt
set before [repair_violations $repair_report]
set fix_report $reports/${stage}_fix_drc.rpt
file delete -force $fix_report
if {$before != 0} {
  utl::info FLW 112 "[expr {$before < 0 ? {no tree repair report} : "$before violations"}]\
    after the tree repair: detailed route in $signal_layers"
  set tree_nets [tree_first_nets [clock_tree_nets]]
  set stock [clip_keeping_stock $tree_nets $clock_access_margin]
  detailed_route -output_drc $fix_report -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
  restore_guides $stock
  set moved [misrouted_tree_nets $tree_nets]
  if {[llength $moved]} {
    utl::warn FLW 113 "[llength $moved] clock tree nets with Metal1 to Metal3 wire beyond pin\
      access after the fix: [lmap net $moved {$net getName}]"
  }
  set after [repair_violations $fix_report]
  utl::info FLW 114 "$after violations after the fix"
  global_connect
  check_supply_pins
} else {
  utl::info FLW 112 "no violation after the tree repair, no further route"
}

# ---------------------------------------------------------------- checks
if {$stage eq "route"} {
  report_cell_counts $reports/route_cells.rpt
}
write_db $::env(SESSION_OUT)

# Extraction drops the router's patches, so it comes after the database is
# written.
if {$stage eq "route"} {
  write_corner_spefs $build/5_route {slow fast}
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route_$corner.spef
  }
  report_stage_timing route
  report_stage_hold route
  report_named_paths $reports/route_paths.rpt
}
