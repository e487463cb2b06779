# ============================================================================
# snf_top_clear.sdc : reset clear arcs, functional mode
# ============================================================================

# Read after snf_top_func.sdc by the flow and by flat timing. Sign-off
# times recovery and removal but no path through a clear arc, so these
# paths are timed only here.
sta::set_preset_clr_arcs_enabled 1

source sdc/clear_pins.tcl

set core_cleared [clear_pins core_clk]
set axi_cleared  [clear_pins axi_clk]

# ---------------------------------------------------------------- same domain
# A reset holds its own domain for at least four cycles (SNF Specification,
# section 8.2). A register with a clear is held cleared until the release,
# which recovery and removal time. A register without one takes an unknown
# value during the reset, as in the four-state reset simulation, which
# shows that every such value is written again before it is used. SRAM
# contents after a core reset are covered the same way, by the start-up
# sweep and the valid bits of the slots.
set_false_path -through $core_cleared -to [clocked_endpoints core_clk]
set_false_path -through $axi_cleared  -to [clocked_endpoints axi_clk]

# scan_out carries chain data only in shift mode, where the synchronizers
# are bypassed.
set_false_path -through $core_cleared -to [get_ports -quiet scan_out*]

# ---------------------------------------------------------------- stream data
# out_data and out_last count only at an edge where out_valid is 1 (SNF
# Specification, section 6.2), and the core reset clears out_valid at the
# same edge from its own last stage beside the stream pins, which stays
# timed below. Their clears therefore need not settle within the cycle.
set_false_path -through $core_cleared -to [get_ports {out_last out_data[*]}]

# ---------------------------------------------------------------- status reads
# Status reads return 0 while the core reset is asserted (snf_regs), and the
# reset is asserted for at least four core cycles. The first read that can
# see a counter through its clear is therefore accepted four core cycles
# after the asserting edge, and three are allowed here.
set_multicycle_path -setup -end 2 -through $core_cleared -to [clocked_endpoints axi_clk]
set_multicycle_path -hold  -end 1 -through $core_cleared -to [clocked_endpoints axi_clk]

# Still timed in one cycle: the core reset to out_valid, the AXI reset to
# the AXI outputs, and the AXI reset through the register file's defaults to
# the snap registers of the core domain.
