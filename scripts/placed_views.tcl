# ============================================================================
# placed_views.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

source flow/lib/common.tcl

set stage   $::env(STAGE)
set out_dir $::env(OUT_DIR)/$block_name

# Placed database
read_physical_views
read_timing_views {slow}
read_db $build/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Each corner gets a copy of one estimate, because the layer values are
# the same at every corner.
# Fill cells are left out of the netlist, as in the final stage's own.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
file mkdir $out_dir
write_verilog -remove_cells $fill_masters $out_dir/$stage.v
estimate_parasitics -placement -spef_file $out_dir/${stage}_slow.spef
foreach corner {typ fast} {
  file copy -force $out_dir/${stage}_slow.spef $out_dir/${stage}_$corner.spef
}
