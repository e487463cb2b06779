# ============================================================================
# abstract.tcl : partition LEF and one Liberty view per session
# ============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
set source $::env(VIEWS_FROM)
read_physical_views
read_timing_views [list $corner]
read_db $build/$source.odb

# The views SDC sets no driving cell on the clock port, so that the top's
# own driver is not counted into every arc a second time.
read_constraints [list sdc/${design}_func_case.sdc sdc/${design}_views.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[file exists $build/${source}_$corner.spef]} {
  read_spef $build/${source}_$corner.spef
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_clock_latency > $views/${design}_${corner}_latency.rpt

# The Liberty clock tree paths count the SRAM pins too, so the registers'
# mean insertion delay is written apart for the top's tree.
sta::worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {[$paths has_next]} {
    set total [expr {$total + [[$paths next] arrival] * 1e9}]
    incr count
  }
  $paths finish
}
set out [open $views/${design}_$corner.insertion w]
puts $out [format %.3f [expr {$total / $count}]]
close $out
utl::info FLW 70 [format "%s: mean insertion delay of %d registers %.3f ns" $corner $count \
  [expr {$total / $count}]]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
