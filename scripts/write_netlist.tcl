# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed database
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
