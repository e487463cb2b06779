# ============================================================================
# snf_part_clear.sdc : reset clear arcs, functional mode
# ============================================================================

# Read after snf_part_func.sdc by the finish stage's final reports. Sign-off
# times recovery and removal but no path through a clear arc.
sta::set_preset_clr_arcs_enabled 1

source sdc/clear_pins.tcl

set core_cleared [clear_pins core_clk]

# ---------------------------------------------------------------- same domain
# The core reset holds every register of the partition for at least four
# cycles (SNF Specification, section 8.2). A register with a clear stays
# cleared until the release, which recovery and removal time, and a register
# without one is written again before it is used, as the four-state reset
# simulation shows. The merge's registers behind blk_valid and blk_last
# are cleared by the same reset.
set_false_path -through $core_cleared -to [clocked_endpoints core_clk]
set_false_path -through $core_cleared -to [get_ports {blk_valid blk_last scan_out[*]}]

# ---------------------------------------------------------------- status
# The top's register file returns 0 for status reads while the core reset
# is asserted, so the drop counter's clear has three core cycles to reach
# the read register.
set_multicycle_path -setup -end 3 -through $core_cleared -to [get_ports stat_*]
set_multicycle_path -hold  -end 2 -through $core_cleared -to [get_ports stat_*]
