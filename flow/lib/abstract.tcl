# ============================================================================
# abstract.tcl : partition LEF and one Liberty view per session
# ============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
read_physical_views
read_timing_views [list $corner]
read_db $build/6_final.odb

# The views SDC sets no driving cell on the clock port, so that the top's
# own driver is not counted into every arc a second time.
read_constraints [list sdc/${design}_func_case.sdc sdc/${design}_views.sdc]
read_spef $build/6_final_$corner.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_clock_latency > $views/${design}_${corner}_latency.rpt
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
