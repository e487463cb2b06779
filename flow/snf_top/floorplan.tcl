# ============================================================================
# floorplan.tcl : snf_top partitions, output SRAMs, pins and grid
# ============================================================================

# ---------------------------------------------------------------- partitions
# Four partitions side by side with 50.4 um channels. The south strip below
# them holds the capture, the front-end slices and the register block, the
# north strip the merge and the output buffer.
for {set part 0} {$part < 4} {incr part} {
  set inst [macro_instance u_part$part]
  set x [expr {$partition_x0 + $part * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
}

# ---------------------------------------------------------------- output buffer
# The two SRAMs face their pins down toward the merge. Each partition's
# block stream leaves its north edge in the east column, and the SRAMs
# block Metal1 to Metal4, so the SRAMs stand clear of the stream pins of
# partitions 1 and 2: the low one ends outbuf_clearance west of partition
# 1's pins and the high one starts as far east of partition 2's. Those two
# streams then reach the merge over open rows, and the streams of partitions
# 0 and 3 pass under one SRAM each. With both SRAMs at the center and a gap
# of 161 um, the streams of partitions 0, 2 and 3 and both SRAMs' pin nets
# shared the strips under them, and a ten-round global route of the placed
# top kept 16,747 overflows; placed as here, the same trial kept 2,932.
proc stream_pin_span {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 {}
  set x1 {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match blk_* [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set x0 [expr {$x0 eq {} ? $left : min($x0, $left)}]
    set x1 [expr {$x1 eq {} ? $right : max($x1, $right)}]
  }
  if {$x0 eq {}} {
    utl::error FLW 35 "[[$inst getMaster] getName] has no blk_ pins"
  }
  return [list $x0 $x1]
}

set outbuf_lo [macro_instance *outbuf_sram_lo*]
set outbuf_hi [macro_instance *outbuf_sram_hi*]
set center [expr {$die_width / 2}]
lassign [stream_pin_span [macro_instance u_part0]] stream_x0 stream_x1
set outbuf_y [on_track_period [expr {$core_y1 - [height_of $outbuf_lo]}]]
set lo_x1 [expr {$partition_x0 + $partition_pitch + $stream_x0 - $outbuf_clearance}]
set lo_x [expr {0.48 * floor(($lo_x1 - [width_of $outbuf_lo]) / 0.48)}]
set hi_x [expr {0.48 * ceil(($partition_x0 + 2 * $partition_pitch + $stream_x1 + $outbuf_clearance) / 0.48)}]
place_macro -macro_name [$outbuf_lo getName] -location [list $lo_x $outbuf_y] -orientation R0
place_macro -macro_name [$outbuf_hi getName] -location [list $hi_x $outbuf_y] -orientation R0
set outbuf_gap [list [expr {$lo_x + [width_of $outbuf_lo]}] $hi_x]
utl::info FLW 36 [format "output SRAMs at x %.2f and %.2f um, gap %.2f to %.2f um" $lo_x $hi_x {*}$outbuf_gap]

# ---------------------------------------------------------------- fences
# Units of the south strip are held in fences. Left free, the placer
# stretched a median unit's search and its 16 subtractors over 1.6 mm toward
# both partitions' input pins, and spread each front-end slice across the
# strip, which lengthened both its data nets and its clock tree.
set block [ord::get_db_block]
set part_width [width_of [macro_instance u_part0]]

# A fence takes every cell whose name starts with one of the prefixes and
# that no earlier fence holds, read without the escapes that flattened
# names carry. Each prefix must match at least one cell.
proc fence {name prefixes x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [expr {0.48 * round($x0 / 0.48)}]
  set x1 [expr {0.48 * round($x1 / 0.48)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach prefix $prefixes {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        incr matched
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr members
        }
      }
    }
    if {$matched == 0} {
      utl::error FLW 34 "fence $name: no cell matches $prefix"
    }
  }
  if {$members == 0} {
    utl::error FLW 34 "fence $name holds no cells"
  }
  utl::info FLW 33 [format "%s fence %.1f to %.1f um, %d cells" $name $x0 $x1 $members]
  return [list $x0 $x1]
}

# Medians under the channels between partitions 0 and 1 and between 2 and 3
lassign $median_fence fence_width fence_height
set median_x {}
foreach {unit channel} {u_median_a 0 u_median_b 2} {
  set channel_x [expr {$partition_x0 + $channel * $partition_pitch + $part_width
                       + ($partition_pitch - $part_width) / 2}]
  lappend median_x {*}[fence $unit [list $unit/] [expr {$channel_x - $fence_width / 2}] $core_y0 \
    [expr {$channel_x + $fence_width / 2}] [expr {$core_y0 + $fence_height}]]
}

# Front-end slices under their partitions, beside the median fences, with
# a band above them for the register block and the capture registers
lassign $median_x a_x0 a_x1 b_x0 b_x1
set slice_top [expr {$core_y0 + $slice_fence_height}]
foreach part {0 1 2 3} {
  set x0 [expr {$partition_x0 + $part * $partition_pitch}]
  set x1 [expr {$x0 + $part_width}]
  switch $part {
    0 { set x1 [expr {$a_x0 - $fence_gap}] }
    1 { set x0 [expr {$a_x1 + $fence_gap}] }
    2 { set x1 [expr {$b_x0 - $fence_gap}] }
    3 { set x0 [expr {$b_x1 + $fence_gap}] }
  }
  fence slice_$part [list "g_slice\[$part\].u_frontend/"] $x0 $core_y0 $x1 $slice_top
}

# ---------------------------------------------------------------- keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels beside the partitions carry the nets between the strips and
# leave no room to route a unit placed in them. The placer spread the
# register block and the AXI slave up the channels and the west margin,
# whose nets then crossed the partitions. Every channel loses its rows.
# The center one keeps only a window for the clock trunk's repeater, which
# stands 1 mm north of the root. With all its rows, 1,370 register-file
# cells filled it up to the north strip, and global routing overflowed by
# 118,000 there. Placement blockages in the channels made the placer
# diverge.
set repeater_window {975.24 1050.84}
set partition_top [expr {$partition_y + [height_of [macro_instance u_part0]]}]
set closed [list $core_x0 $partition_x0]
foreach part {0 1 2} {
  set x [expr {$partition_x0 + $part * $partition_pitch + $part_width}]
  lappend closed $x [expr {$x + $partition_pitch - $part_width}]
}
lappend closed [expr {$partition_x0 + 3 * $partition_pitch + $part_width}] $core_x1
set center_x [expr {$partition_x0 + $partition_pitch + $part_width}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [to_dbu $partition_y] || [$box yMax] > [to_dbu $partition_top]} {
    continue
  }
  if {[$box xMin] >= [to_dbu $center_x] && [$box xMax] <= [to_dbu [expr {$center_x + $partition_pitch}]] &&
      [$box yMin] >= [to_dbu [lindex $repeater_window 0]] &&
      [$box yMax] <= [to_dbu [lindex $repeater_window 1]]} {
    continue
  }
  foreach {x0 x1} $closed {
    if {[$box xMin] >= [to_dbu $x0] && [$box xMax] <= [to_dbu $x1]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 39 "$removed rows removed from the closed channels"

# ---------------------------------------------------------------- pins
# ADC bits of wires 8p to 8p+7 lie under partition p, beside that
# partition's scan pins. The clock and adc_valid enter at the south center,
# the stream at the north center, AXI and resets on the west edge.
set clock_x [expr {0.48 * round($center / 0.48)}]
place_pin -pin_name core_clk  -layer Metal2 -location [list $clock_x 0.4] -pin_size {0.2 0.8}
place_pin -pin_name adc_valid -layer Metal2 -location [list [expr {$clock_x + 1.92}] 0.4] -pin_size {0.2 0.8}

for {set part 0} {$part < 4} {incr part} {
  set x0 [expr {$partition_x0 + $part * $partition_pitch + 10}]
  set x1 [expr {$x0 + $part_width - 20}]
  set names {}
  for {set bit [expr {96 * $part}]} {$bit < 96 * ($part + 1)} {incr bit} {
    lappend names "adc_data\[$bit\]"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 + 4 * $part + $chain}]
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  set_io_pin_constraint -region bottom:$x0-$x1 -pin_names [get_ports $names]
}

set south_west_x1 [expr {$partition_x0 + 400}]
set_io_pin_constraint -region bottom:$core_x0-$south_west_x1 \
  -pin_names [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_io_pin_constraint -region left:$core_y0-[expr {$partition_y - $macro_halo}] \
  -pin_names [get_ports {axi_clk rst_n axi_rst_n s_axi_*}]
# The out_ pins keep to 160 um at the die's center, inside the SRAMs' gap.
set_io_pin_constraint -region top:[expr {$center - 80}]-[expr {$center + 80}] \
  -pin_names [get_ports {out_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 5

# ---------------------------------------------------------------- out_valid clear
# Placed freely, the core reset synchronizer stood by the rst_n pin in the
# south-west corner, about 4 mm from the stream pins, and its tree cleared
# the output register 3.0 ns after the edge, against the 2.757 ns that the
# stream's output budget leaves (-0.800 ns at out_valid at placement, run
# snf_top_clear_place). The copy of the synchronizer's last stage, which
# clears out_valid alone, and its scan bypass gates are placed in the row
# below the out_valid pin and locked through global placement (see
# after_global_placement), so that this clear stays within a few rows.
source flow/snf_top/eco.tcl
set valid_pin [[lindex [[$block findBTerm out_valid] getBPins] 0] getBBox]
set valid_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$valid_pin xMin] && [$box xMax] >= [$valid_pin xMax]
      && ($valid_row eq {} || [$box yMin] > [[$valid_row getBBox] yMin])} {
    set valid_row $row
  }
}
set site_width [[$valid_row getSite] getWidth]
set x [expr {[[$valid_row getBBox] xMin] + $site_width * (([$valid_pin xMin] - [[$valid_row getBBox] xMin]) / $site_width)}]
foreach inst [valid_clear_cells] {
  $inst setOrient [$valid_row getOrient]
  $inst setLocation $x [[$valid_row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
}
utl::info FLW 104 [format "out_valid clear cells locked below the out_valid pin at x %.2f um" \
  [expr {[$valid_pin xMin] / double([$block getDbUnitsPerMicron])}]]

# ---------------------------------------------------------------- power grid
# Rails on Metal1, TopMetal1 straps upright and TopMetal2 straps across as
# the block's supply pins. The partitions' TopMetal1 pins join the
# TopMetal2 straps that pass over them, and the output SRAMs get Metal5
# straps between reserved tracks across their Metal4 supply pins.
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
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
  -offset [expr {$tm2_strap_pitch / 4}] -spacing [expr {$tm2_strap_pitch / 2 - $tm2_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells $hardened_blocks -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset 0.84 -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
remove_plain_stacks {VDD VSS}

# The output SRAMs stand at the die's north edge, so no net has to pass
# over them. The global router still gave four nets Metal5 guides over the
# low SRAM, to reach the Metal5 tracks there from the crowded channel below
# it, and two of them (a north trunk tap and a merge net) came down on
# Metal4 across the SRAM's supply stripes: 16 shorts in run
# snf_top_fifth_pass. Metal5 is blocked over both, as Metal4 is at every
# level, and the supply straps above them are special wires, which the
# blockage does not touch. The blockage follows the power grid, whose
# Metal5 straps over the SRAMs it would otherwise keep out (PDN-0233).
set metal5 [[$block getTech] findLayer Metal5]
foreach inst [list $outbuf_lo $outbuf_hi] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
