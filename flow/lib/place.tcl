# ============================================================================
# place.tcl : global placement, scan stitching and design repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/$block_name/eco.tcl

load_stage $build/2_floorplan.odb {slow fast}

# ---------------------------------------------------------------- global placement
# The padding of the listed masters binds the legalizer only. The placer's
# own padding would pad every cell, so the target density leaves room.
set padded [apply_padding]
utl::info FLW 40 "[llength $padded] padded masters: $padded"

# Derived target density: padded cell area over the rows' area
if {$place_density eq {}} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set width [$master getWidth]
    if {[$master getName] in $padded} {
      incr width [expr {2 * $site_width}]
    }
    set cell_area [expr {$cell_area + $width * double([$master getHeight])}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set place_density [format %.2f [expr {$cell_area / $row_area + $density_margin}]]
  utl::info FLW 41 [format "padded cells fill %.1f%% of the rows, target density %s" \
    [expr {100 * $cell_area / $row_area}] $place_density]
}
set placement_modes [list -routability_driven]
if {$timing_driven} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density
if {[llength [info procs after_global_placement]]} {
  after_global_placement
}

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
