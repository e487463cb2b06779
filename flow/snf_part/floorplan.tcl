# ============================================================================
# floorplan.tcl : snf_part macros, pins and power grid
# ============================================================================

# ---------------------------------------------------------------- macro belts
# Three belts flush with the west edge, in data-flow order from south to
# north. The overlap SRAM faces up into the transform band, the delay SRAM
# faces down into it, and the reorder SRAM stands on the delay SRAM's back
# facing up into the output band, below the spectra SRAM, which faces down.
# With the delay SRAM in a belt of its own, the first butterfly pair was
# split across it (run snf_part_detour).
set olap_sram    [macro_instance *olap_sram*]
set delay_sram   [macro_instance u_fft*]
set reorder_sram [macro_instance *reorder_sram*]
set spectra_sram [macro_instance *spectra_sram*]

# The two SRAMs' Metal4 supply stripes run to their edges on different
# pitches, so they may not touch. The reorder SRAM starts two track periods
# above the delay SRAM's height rounded down to the period, which leaves a
# gap of 2.84 um.
set belt_gap [expr {2 * 1.68}]
set olap_top [expr {$core_y0 + [height_of $olap_sram]}]
set belt_height [expr {[on_track_period [height_of $delay_sram]] + $belt_gap + [height_of $reorder_sram]}]
set spectra_y [on_track_period [expr {$core_y1 - [height_of $spectra_sram]}]]

# Band heights
set widest 0.0
foreach inst [list $olap_sram $delay_sram $reorder_sram $spectra_sram] {
  set widest [expr {max($widest, [width_of $inst])}]
}
set core_width [expr {$core_x1 - $core_x0}]
set column_width [expr {$core_width - $widest - $macro_halo}]
set free_height [expr {$spectra_y - $olap_top - $belt_height - 4 * $macro_halo}]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_area [dict create transform 0.0 output 0.0]
set other_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [string map {\\ {}} [$inst getName]]
  set band {}
  dict for {key units} $band_units {
    foreach unit $units {
      if {[string first $unit $name] == 0} {
        set band $key
      }
    }
  }
  if {$band eq {}} {
    set other_area [expr {$other_area + $area}]
  } else {
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
  }
}
set share [expr {[dict get $band_area transform] / ([dict get $band_area transform] + [dict get $band_area output])}]

# Each band owns the east column beside its own SRAM and half of it beside
# the middle belt.
set total_area [expr {$free_height * $core_width + $column_width * ([height_of $olap_sram] + [height_of $spectra_sram] + $belt_height + 4 * $macro_halo)}]
set transform_area [expr {$share * $total_area}]
set transform_height [expr {($transform_area - $column_width * ([height_of $olap_sram] + $belt_height / 2 + 2 * $macro_halo)) / $core_width}]
set transform_height [expr {min($transform_height, $free_height - $output_band_min)}]
set delay_y [on_track_period [expr {$olap_top + 2 * $macro_halo + $transform_height}]]
set reorder_y [expr {$delay_y + [on_track_period [height_of $delay_sram]] + $belt_gap}]
utl::info FLW 31 [format "cells: transform %.0f um2, output %.0f um2, other %.0f um2; bands: transform %.1f um, output %.1f um" \
  [dict get $band_area transform] [dict get $band_area output] $other_area \
  [expr {$delay_y - $olap_top - 2 * $macro_halo}] \
  [expr {$spectra_y - $reorder_y - [height_of $reorder_sram] - 2 * $macro_halo}]]

place_macro -macro_name [$olap_sram getName]    -location [list $core_x0 $core_y0]   -orientation MX
place_macro -macro_name [$delay_sram getName]   -location [list $core_x0 $delay_y]   -orientation R0
place_macro -macro_name [$reorder_sram getName] -location [list $core_x0 $reorder_y] -orientation MX
place_macro -macro_name [$spectra_sram getName] -location [list $core_x0 $spectra_y] -orientation R0

# ---------------------------------------------------------------- keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- east column
set east_x0 [expr {$core_x0 + $widest + $macro_halo}]
set east_x1 $core_x1
if {$east_x1 - $east_x0 < $east_column_min} {
  utl::error FLW 32 [format "east column %.1f um is under %.0f um" \
    [expr {$east_x1 - $east_x0}] $east_column_min]
}

# ---------------------------------------------------------------- output fence
# Left free, the placer put the tracker below the middle belt and the last
# butterfly pair beside the output band, so that their SRAM and data nets
# went round the belt (first placement on this floorplan). The output
# band's units are held in one box from the reorder SRAM's top edge to the
# core's north edge, which takes in the east column beside the spectra
# SRAM. Every other cell is kept out of it. A fence for the transform band
# as well would leave no room for the cells that belong to neither, and a
# fence of two boxes crashed the legalizer.
set block [ord::get_db_block]
set output_y [expr {$reorder_y + [height_of $reorder_sram]}]
set region [odb::dbRegion_create $block output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $core_x0] [to_dbu $output_y] [to_dbu $core_x1] [to_dbu $core_y1]
set group [odb::dbGroup_create $region output]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach unit [dict get $band_units output] {
    if {[string first $unit $name] == 0} {
      $group addInst $inst
      incr members
      break
    }
  }
}
utl::info FLW 38 [format "output fence above y %.2f um holds %d cells" $output_y $members]

# ---------------------------------------------------------------- pins
# Inputs, configuration, status and scan on the south edge and the block
# stream on the north edge, all within the east column. The clock and reset
# enter in the middle of the column, where the tree is rooted.
set pin_x0 [expr {$east_x0 + 4.8}]
set pin_x1 [expr {$east_x1 - 4.8}]
set clock_x [expr {0.48 * round(($east_x0 + $east_x1) / 2 / 0.48)}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x 0.4] -pin_size {0.2 0.8}
place_pin -pin_name rst_n    -layer Metal2 -location [list [expr {$clock_x + 1.92}] 0.4] -pin_size {0.2 0.8}

set south_pins [get_ports {in_* cfg_* stat_* scan_*}]
set north_pins [get_ports {blk_*}]
set_io_pin_constraint -region bottom:$pin_x0-$pin_x1 -pin_names $south_pins
set_io_pin_constraint -region top:$pin_x0-$pin_x1    -pin_names $north_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 5

# ---------------------------------------------------------------- power grid
# Rails on Metal1, straps on TopMetal1 as the block's supply pins, and
# Metal5 straps of at most 1.0 um between reserved tracks across the SRAMs'
# upright Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset 0.84 -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
remove_plain_stacks {VDD VSS}
