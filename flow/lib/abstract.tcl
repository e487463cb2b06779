# ============================================================================
# abstract.tcl : partition LEF and one Liberty view per session
# ============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
read_physical_views
read_timing_views [list $corner]
read_db $build/3_dplace.odb
read_constraints [list sdc/${design}_func_case.sdc sdc/${design}_views.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
