# ============================================================================
# finish_handoff.tcl : hand-off files of a routed level
# ============================================================================

# The finish stage's last session: it reads the database after the ECO,
# the tree repair and its fix (finish.tcl, route_repair.tcl,
# route_fix.tcl) and writes the final database, DEF, netlist, parasitics
# and reports.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/misses.tcl
source flow/lib/clock_guides.tcl

set ::clock_tree_built 1
load_stage $::env(SESSION_IN) {slow fast} 0

# The tree repair before this session ends with the clock layers as the
# block's routing layers, and the database keeps the signals' range.
set_routing_layers -signal $signal_layers -clock $clock_layers
check_antennas -report_file $reports/final_antennas.rpt
global_connect
check_supply_pins

# ---------------------------------------------------------------- hand-off files
report_cell_counts $reports/final_cells.rpt
write_db $::env(SESSION_OUT)

# The reserved-track blockages stay in the database for the checks, but are
# left out of the DEF, which the GDS is streamed from.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# The rail stack vias live in the database's technology only, so the GDS
# stream reads its technology LEF from here.
odb::write_tech_lef [ord::get_db_tech] $build/6_final_tech.lef

# Fill cells hold no devices and are left out of the netlist. Antenna
# diodes stay, because LVS compares them.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $build/6_final.v

# ---------------------------------------------------------------- parasitics
write_corner_spefs $build/6_final {slow typ fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
# The port budgets are set from the registers' mean clock arrival when the
# constraints are read, so they are read on the final parasitics.
read_constraints $flow_sdc

# Paths through the reset pins' clear arcs count in the final reports. The
# top reads its clear constraints at every stage, the partition only here.
set clear_sdc sdc/${block_name}_clear.sdc
if {$clear_sdc ni $flow_sdc} {
  read_constraints [list $clear_sdc]
}
report_stage_timing final
report_stage_hold final
set clear_report $reports/final_clear.rpt
close [open $clear_report w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set cleared [clear_pins $clock_name]
  set path [lindex [find_timing_paths -through $cleared -path_delay max -group_path_count 1] 0]
  set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  utl::info FLW 103 "clear arcs of $clock_name: [llength $cleared] reset pins, worst setup slack $slack ns"
  report_checks -through $cleared -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $clear_report
  report_checks -through $cleared -path_delay min -digits 3 >> $clear_report
}
utl::info FLW 83 "[llength [electrical_misses]] slew and capacitance misses at final"
report_named_paths $reports/final_paths.rpt

# ---------------------------------------------------------------- clock tree
set clock_name [get_property [lindex [all_clocks] 0] full_name]
report_clock_latency > $reports/final_clock.rpt
report_clock_skew -setup >> $reports/final_clock.rpt
report_clock_skew -hold >> $reports/final_clock.rpt
foreach corner {slow fast} {
  utl::info FLW 61 [format "mean register insertion delay at %s: %.3f ns" $corner \
    [mean_clock_arrival $clock_name $corner]]
}
