# ============================================================================
# eco.tcl : snf_top legalization after a database change
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every change to the placed cells ends here, so that the padding and the
# supply connections hold after repair, hold buffers and spare cells.
# Buffers that repair places inside a fence belong to no group, so the
# legalizer would push them out and shuffle the fence's cells to make room.
# Each such cell joins the group of the fence that it lies in.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 35 "$joined cells joined the fence they lie in"
}

# With the fences, a legalization can leave a padded cell beside a
# neighbour (one flop of slice 0 after the clock tree, with the output
# SRAMs placed apart). Placing again resolves it; a miss that stays after
# two more passes stops the run.
proc eco_legalize {} {
  join_fences
  apply_padding
  detailed_placement -max_displacement $::max_displacement
  for {set pass 1} {[catch {check_placement -verbose} message]} {incr pass} {
    if {$pass > 2} {
      utl::error FLW 65 "placement check after $pass legalizations: $message"
    }
    utl::warn FLW 64 "legalization pass $pass left a miss ($message), placed again"
    detailed_placement -max_displacement $::max_displacement
  }
  global_connect
  check_supply_pins
}

# ---------------------------------------------------------------- routed ECO
# A round on the routed block runs only when a miss remains, and repairs
# with small margins, because every changed net is routed again.
set eco_hold_floor    0.0
set eco_setup_margin  0.02
set eco_hold_margin   0.03

# ---------------------------------------------------------------- partition edge diodes
# The partition's abstract carries no antenna figures, so a top net that
# ends on a partition input, or a top gate that a partition output drives,
# can break the antenna rule in the GDS while check_antennas passes. Each
# such pin gets a diode beside it before global routing. Clock pins are
# left out, because their nets run on the upper layers from a buffer close
# to the pin.
proc before_global_route {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend pins $sink
          }
        }
      }
    }
  }

  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master edge_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
  }
  utl::info FLW 63 "$index diodes beside partition pins and the gates that partitions drive"

  # The flow's SDC holds scan_mode at 0, so repair never saw the net's
  # slew, and its 58 loads across the die were left on one wire with
  # 25 ns edges (run snf_top_band). It is repaired here with the case
  # lifted.
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  eco_legalize
}

# ---------------------------------------------------------------- router limits
# On the earlier floorplans more global-route rounds made things worse (20
# rounds after the clock tree ended at 122,868 overflows, against 7,889
# after 10), so the routers were bounded to 10 rounds and 8 passes. With
# the band above the fences open, 10 rounds end at 627 overflows and
# detailed routing at 11 violations after 8 passes (run snf_top_band), so
# the limits are raised to clear what is left.
set route_limits {congestion_iterations 30 end_iter 16 setup_repair 1}
set eco_end_iter 10

# Cells that the routed-database ECO leaves unchanged are held in place
# while it legalizes, so that only the changed cells' nets are routed again.
set eco_hold_placed 1
