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
  after_legalization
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
# gets a buffer at the belt's east end, which drives the pins on the far
# side, so that both halves reach that end.
#
# The search runs after global placement and again after every
# legalization. Repair puts new buffers at global positions, some of them
# inside the belt, and the legalizer then moves them to one of its edges:
# in run snf_part_fourth_pass this left 30 nets across the belt after
# detailed placement, whose detours round its east end gave the slew and
# capacitance misses of the reorder read registers (3.75 ns at
# place13329/A, 368 fF at reorder_b_rdata[31]_reg/Q).
proc middle_belt {} {
  set x1 0
  set y0 {}
  set y1 {}
  foreach pattern {u_fft* *reorder_sram*} {
    set box [[macro_instance $pattern] getBBox]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {$y0 eq {} ? [$box yMin] : min($y0, [$box yMin])}]
    set y1 [expr {$y1 eq {} ? [$box yMax] : max($y1, [$box yMax])}]
  }
  return [list $x1 $y0 $y1]
}

# Nets of the given signal type with pins above and below the belt, at
# least one of them west of its east end. With min_detour set (um), a net
# counts only where the way from its driver round the belt's east end to a
# far-side pin is longer than the direct way by that much; the clock tree's
# nets whose driver lies in the east column need no gateway.
proc belt_gateways {sig_type master_name prefix {min_detour 0.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [middle_belt] belt_x1 belt_y0 belt_y1
  set gateway_x [expr {$belt_x1 + round(($::macro_halo + 5.0) * $units)}]
  set gateway_y [expr {($belt_y0 + $belt_y1) / 2}]
  set master [[ord::get_db] findMaster $master_name]

  set spans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne $sig_type || [llength [$net getBTerms]]} {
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
        set driver [list $iterm [expr {$y >= $belt_y1}] $x]
      } else {
        lappend sinks [list $iterm [expr {$y >= $belt_y1}] $x]
      }
    }
    if {!$west || !$above || !$below || $driver eq ""} {
      continue
    }
    lassign $driver driver_term driver_above driver_x
    if {[string match sg13g2_tie* [[[$driver_term getInst] getMaster] getName]]} {
      utl::warn FLW 79 "tie net [$net getName] spans the middle belt, left unbuffered"
      continue
    }
    set far {}
    set detour 0.0
    foreach sink $sinks {
      lassign $sink iterm side x
      if {$side != $driver_above} {
        lappend far $iterm
        set extra [expr {2.0 * ($belt_x1 - max($x, $driver_x)) / $units}]
        set detour [expr {max($detour, $extra)}]
      }
    }
    if {[llength $far] && $detour >= $min_detour} {
      lappend spans [list $net $far]
    }
  }

  set index 0
  foreach span $spans {
    lassign $span net far
    while {[$block findInst ${prefix}_$index] ne "NULL"
           || [$block findNet ${prefix}_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    $branch setSigType $sig_type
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
  return [llength $spans]
}

proc after_global_placement {} {
  set count [belt_gateways SIGNAL sg13g2_buf_4 belt_gateway]
  utl::info FLW 78 "$count nets across the middle belt buffered at its east end"
}

# The tree builder clusters sinks by position alone, and 13 of its nets
# had a driver on one side of the belt and loads on the other (run
# snf_part_fourth_pass): their detour round the east end gave 419 ps of
# clock slew at reorder_a_rdata[10]_reg. Each such net gets a clock buffer
# at the east end before the tree is timed and repaired.
proc after_clock_tree {} {
  set count [belt_gateways CLOCK $::cts_root_buffer belt_clock_gateway 100.0]
  utl::info FLW 80 "$count clock nets across the middle belt buffered at its east end"
}

# Gateways for nets that repair and legalization left across the belt,
# placed by a second legalization.
proc after_legalization {} {
  set count [belt_gateways SIGNAL sg13g2_buf_4 belt_gateway]
  utl::info FLW 81 "$count nets across the middle belt after legalization buffered at its east end"
  if {$count} {
    join_fences
    apply_padding
    detailed_placement -max_displacement $::max_displacement
  }
}

# ---------------------------------------------------------------- before global route
# Diodes beside the SRAMs' pins, the gates that the SRAMs drive and the
# gates that the input ports drive (place_edge_diodes in common.tcl).
proc before_global_route {} {
  set count [place_edge_diodes]
  utl::info FLW 120 "$count diodes beside SRAM pins, SRAM loads and input port loads"

  # The diodes load their nets. They are made in the database, outside the
  # timer's edits, so the placement parasitics are estimated again before
  # the repair reads them.
  estimate_parasitics -placement
  repair_electrical
  eco_legalize
}
