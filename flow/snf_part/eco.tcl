# ============================================================================
# eco.tcl : snf_part legalization after a database change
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

# ---------------------------------------------------------------- routed ECO
# A round on the routed block runs only when a miss remains, and repairs
# with small margins, because every changed net is routed again.
set eco_hold_floor    0.0
set eco_setup_margin  0.02
set eco_hold_margin   0.03
