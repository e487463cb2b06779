# ============================================================================
# route.tcl : global route, repair and antennas
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/crossings.tcl
source flow/lib/clock_guides.tcl

set ::clock_tree_built 1
load_stage $build/4_cts.odb {slow fast} 0
estimate_parasitics -placement
read_constraints $flow_sdc

# ---------------------------------------------------------------- layers
# Signals on Metal2 to Metal5, with Metal1 for pin access only. The global
# router holds only clock nets that clock no register to the clock layers,
# so the tree's guides are corrected before detailed routing. A crowded
# Metal2 slows detailed routing most, so it keeps the fewest tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------- global route
# A trial route (ROUTE_TRIAL set) accepts congestion and stops detailed
# routing early, so that the later stages can be tried on a layout that
# does not route yet. Its database is never signed off.
set trial [info exists ::env(ROUTE_TRIAL)]
set global_options [list -verbose -congestion_report_file $reports/route_congestion.rpt]
set route_options [list -output_drc $reports/route_drc.rpt -verbose 1]
# Congestion is accepted and reported in every run, and nets that the
# router leaves across an SRAM are detoured below. Detailed routing of the
# partition reached 34 violations by its 15th pass and held there, with
# later passes of up to 9 minutes, so it stops after 24.
lappend global_options -allow_congestion
set limits [dict merge {congestion_iterations 50 end_iter 24 setup_repair 1 setup_margin 0.0
                         slew_margin 0 cap_margin 0} [list hold_margin $cts_hold_margin] \
  [expr {[info exists route_limits] ? $route_limits : {}}]]
if {$trial} {
  lappend global_options -congestion_iterations 10
  lappend route_options -droute_end_iter 1
} else {
  lappend global_options -congestion_iterations [dict get $limits congestion_iterations]
  lappend route_options -droute_end_iter [dict get $limits end_iter]
}
if {[llength [info procs before_global_route]]} {
  before_global_route
}
global_route {*}$global_options

# ---------------------------------------------------------------- macro detours
# The partition's first global route left 44 nets straight across the
# delay SRAM after 50 rounds, and their Metal4 shorted to its supply
# stripes (run snf_part_rebuild).
set crossings [macro_crossings]
utl::info FLW 73 "[llength $crossings] nets routed across an SRAM"
if {[llength $crossings]} {
  global_route -start_incremental
  set detours [detour_macro_crossings $crossings]
  eco_legalize
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/route_congestion_detour.rpt
  set crossings [macro_crossings]
  if {[llength $crossings]} {
    utl::warn FLW 74 "[llength $crossings] nets still routed across an SRAM, such as\
      [[lindex $crossings 0 0] getName]"
  }
  # The detour buffers are made in the database directly, which leaves
  # their nets marked as changed in the parasitics estimator. The global
  # route estimate keeps those marks, and the next repair then stopped with
  # EST-0104 (inconsistent parasitics state; top trial with the views'
  # input transition limit, one detour buffer). The placement estimate
  # clears them, and the global route estimate below replaces it.
  if {$detours} {
    estimate_parasitics -placement
  }
}
estimate_parasitics -global_routing
report_stage_timing groute
report_stage_hold groute

# ---------------------------------------------------------------- repair
# Nets that cross a macro strip west of the logic column detour through
# it, so they get buffers as well as sizing. A trial route repairs hold
# only. The incremental router is opened after the repairs: opened
# before, it reroutes at every change.
if {!$trial && [dict get $limits setup_repair]} {
  repair_electrical [dict get $limits slew_margin] [dict get $limits cap_margin]
  repair_timing -setup -setup_margin [dict get $limits setup_margin] -sequence "sizeup,swap,buffer"
}
repair_timing -hold -hold_margin [dict get $limits hold_margin]
global_route -start_incremental
eco_legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing groute_repair
report_stage_hold groute_repair

# ---------------------------------------------------------------- antennas
# The fences have done their work once the cells are placed. Diodes that
# antenna repair puts beside a fenced pin belong to no group, and its own
# legalization could not place them (partition, first route on its output
# fence), so the fences are dissolved first.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt

# ---------------------------------------------------------------- detailed route
# Detailed routing runs in three sessions of its own, each a stage of the
# Makefile that reads the database that the one before wrote, so that each
# reruns only when its own inputs change: the tree nets first
# (route_tree.tcl), then the other nets (route_detail.tcl), then the tree
# nets that the second moved down (route_repair.tcl, see clock_guides.tcl).
# The router's pass limit goes to them in a file beside the database.
write_db $build/5_1_groute.odb
set iterations [open $build/5_1_groute.iter w]
puts $iterations [lindex $route_options end]
close $iterations
