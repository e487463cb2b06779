# ============================================================================
# dplace.tcl : detailed placement and setup repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/eco.tcl

load_stage $build/3_place.odb {slow fast}

# ---------------------------------------------------------------- legalization
join_fences
apply_padding
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_stage_timing legal

# ---------------------------------------------------------------- setup repair
# Repair works on legal positions, and its new cells are legalized again
# with the padding in force.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement

# ---------------------------------------------------------------- buffer chains
# repair_timing can string dozens of rebuffer cells on one side path and
# still fail on it. The inner links of such chains are taken out, and the
# paths are repaired again by sizing and swapping alone.
set chained [chained_rebuffers]
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
}

join_fences
apply_padding
detailed_placement -max_displacement $max_displacement
if {[llength [info procs after_legalization]]} {
  after_legalization
}
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- checks
estimate_parasitics -placement
global_connect
check_supply_pins
check_constrained
report_cell_counts $reports/dplace_cells.rpt
report_stage_timing dplace
report_named_paths $reports/dplace_paths.rpt

write_db $build/3_dplace.odb
