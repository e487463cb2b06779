# ============================================================================
# place.tcl : global placement, scan stitching and design repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

load_stage $build/2_floorplan.odb {slow fast}

# ---------------------------------------------------------------- global placement
# The padding of the listed masters binds the legalizer only. The placer's
# own padding would pad every cell, so the target density leaves room.
set padded [apply_padding]
utl::info FLW 40 "[llength $padded] padded masters: $padded"
set placement_modes [list -routability_driven]
if {$timing_driven} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# ---------------------------------------------------------------- scan chains
# Stitching needs the flops' locations, and it runs ahead of port buffering
# because it moves the scan_out ports onto the last flops.
stitch_scan_chains $scan_chains
check_constrained

# ---------------------------------------------------------------- ports and repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------- checks
check_macros $macro_orientations
global_connect
check_supply_pins 0
check_constrained
report_cell_counts $reports/place_cells.rpt
report_stage_timing place
report_named_paths $reports/place_paths.rpt

write_db $build/3_place.odb
