# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ============================================================================

source flow/lib/common.tcl
source flow/lib/grid.tcl
source flow/lib/checks.tcl

# ---------------------------------------------------------------- netlist
read_physical_views
read_timing_views {slow fast}
read_verilog $build/1_synth.v
link_design $design
set_dont_use $flow_dont_use
read_constraints $flow_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ---------------------------------------------------------------- synthesis buffers
# Nothing has been buffered on purpose yet, so every buffer goes and
# repair puts back what the placed netlist needs.
remove_buffers
report_cell_counts $reports/synth_cells.rpt

# ---------------------------------------------------------------- scan flops
# scan_replace crashes on this kit once the grid exists, so it runs first.
scan_replace

# ---------------------------------------------------------------- outline
set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area -site CoreSite
lassign $core_area core_x0 core_y0 core_x1 core_y1

# The kit's track grid misses the cells' pins; these pitches match them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal2 to Metal5, and clock nets on Metal4 and Metal5 to
# keep the yield rule. Both ranges are kept in the database for the router.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ---------------------------------------------------------------- block floorplan
source flow/$block_name/floorplan.tcl
check_macros $macro_orientations

# ---------------------------------------------------------------- SRAM keep-outs
# The kit's SRAMs leave gaps between their Metal4 supply stripes in the
# LEF, and routers took nets through them that shorted to the stripes or
# broke their spacing (runs snf_part_rebuild and snf_top_third_pass).
# Metal4 is blocked over every SRAM, so nets pass over on Metal5 or go
# round.
set block [ord::get_db_block]
set metal4 [[$block getTech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------- yield rules
reserve_metal5_tracks
add_rail_stacks VDD VSS
global_connect
check_supply_pins

# ---------------------------------------------------------------- ties
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# A tie joins the fence of the cell that it drives. Left out, the ties of
# the fenced registers were placed outside the fence, across an SRAM from
# their loads.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set group [[$sink getInst] getGroup]
      if {$sink ne $iterm && $group ne "NULL"} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
}
utl::info FLW 37 "$joined ties joined the fence of their load"
join_fences

write_db $build/2_floorplan.odb
