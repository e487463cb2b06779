# ============================================================================
# eco.tcl : snf_top legalization after a database change
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every change to the placed cells ends here, so that the padding and the
# supply connections hold after repair, hold buffers and spare cells.
proc eco_legalize {} {
  apply_padding
  detailed_placement -max_displacement $::max_displacement
  check_placement -verbose
  global_connect
  check_supply_pins
}
