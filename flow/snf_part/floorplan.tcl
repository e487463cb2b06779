# ============================================================================
# floorplan.tcl : snf_part macros, pins and power grid
# ============================================================================

# ---------------------------------------------------------------- macro strips
# Horizontal strips flush with the west edge, in data-flow order from south
# to north. Every strip faces its pins toward the logic band it feeds or is
# fed by: MX puts the pins on the top edge, R0 on the bottom edge.
set olap_sram    [macro_instance *olap_sram*]
set delay_sram   [macro_instance u_fft*]
set reorder_sram [macro_instance *reorder_sram*]
set spectra_sram [macro_instance *spectra_sram*]

set olap_y    $core_y0
set delay_y   [on_track_period [expr {$olap_y + [height_of $olap_sram] + [dict get $band_heights band_a]}]]
set reorder_y [on_track_period [expr {$delay_y + [height_of $delay_sram] + [dict get $band_heights transform]}]]
set spectra_y [on_track_period [expr {$core_y1 - [height_of $spectra_sram]}]]
set band_b    [expr {$spectra_y - $reorder_y - [height_of $reorder_sram]}]
utl::info FLW 31 [format "bands: A %.1f, transform %.1f, B %.1f um" \
  [expr {$delay_y - $olap_y - [height_of $olap_sram]}] \
  [expr {$reorder_y - $delay_y - [height_of $delay_sram]}] $band_b]

place_macro -macro_name [$olap_sram getName]    -location [list $core_x0 $olap_y]    -orientation MX
place_macro -macro_name [$delay_sram getName]   -location [list $core_x0 $delay_y]   -orientation R0
place_macro -macro_name [$reorder_sram getName] -location [list $core_x0 $reorder_y] -orientation MX
place_macro -macro_name [$spectra_sram getName] -location [list $core_x0 $spectra_y] -orientation R0

# ---------------------------------------------------------------- keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- east column
set widest 0.0
foreach inst [list $olap_sram $delay_sram $reorder_sram $spectra_sram] {
  set widest [expr {max($widest, [width_of $inst])}]
}
set east_x0 [expr {$core_x0 + $widest + $macro_halo}]
set east_x1 $core_x1
if {$east_x1 - $east_x0 < $east_column_min} {
  utl::error FLW 32 [format "east column %.1f um is under %.0f um" \
    [expr {$east_x1 - $east_x0}] $east_column_min]
}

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
