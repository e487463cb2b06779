# ============================================================================
# eco.tcl : snf_part legalization after a database change
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every change to the placed cells ends here, so that the fence, the
# padding and the supply connections hold after repair, hold buffers and
# spare cells.
proc eco_legalize {} {
  join_fences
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

# ---------------------------------------------------------------- belt gateways
# Nets between the transform band and the output band must go round the
# east end of the middle belt (delay and reorder SRAMs). Global routing
# searches near each net's bounding box, so a net with pins above and below
# the belt's west part was routed straight across it, through the SRAMs
# (105 nets at the first global route on this floorplan). Each such net
# gets a buffer at the belt's east end after global placement, which
# drives the pins on the far side, so that both halves reach that end.
proc after_global_placement {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set belt_x1 0
  set belt_y0 {}
  set belt_y1 {}
  foreach pattern {u_fft* *reorder_sram*} {
    set box [[macro_instance $pattern] getBBox]
    set belt_x1 [expr {max($belt_x1, [$box xMax])}]
    set belt_y0 [expr {$belt_y0 eq {} ? [$box yMin] : min($belt_y0, [$box yMin])}]
    set belt_y1 [expr {$belt_y1 eq {} ? [$box yMax] : max($belt_y1, [$box yMax])}]
  }
  set gateway_x [expr {$belt_x1 + round(($::macro_halo + 5.0) * $units)}]
  set gateway_y [expr {($belt_y0 + $belt_y1) / 2}]
  set master [[ord::get_db] findMaster sg13g2_buf_4]

  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set sinks {}
    set west 0
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {$y >= $belt_y1} {
        incr above
      } elseif {$y <= $belt_y0} {
        incr below
      } else {
        continue
      }
      if {$x < $belt_x1} {
        set west 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm [expr {$y >= $belt_y1}]]
      } else {
        lappend sinks [list $iterm [expr {$y >= $belt_y1}]]
      }
    }
    if {!$west || !$above || !$below || $driver eq ""} {
      continue
    }
    lassign $driver driver_term driver_above
    if {[string match sg13g2_tie* [[[$driver_term getInst] getMaster] getName]]} {
      utl::warn FLW 79 "tie net [$net getName] spans the middle belt, left unbuffered"
      continue
    }
    set far {}
    foreach sink $sinks {
      lassign $sink iterm side
      if {$side != $driver_above} {
        lappend far $iterm
      }
    }
    set buffer [odb::dbInst_create $block $master belt_gateway_$index]
    set branch [odb::dbNet_create $block belt_gateway_net_$index]
    $buffer setLocation $gateway_x $gateway_y
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr index
  }
  utl::info FLW 78 "$index nets across the middle belt buffered at its east end"
}
