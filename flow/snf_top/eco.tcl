# ============================================================================
# eco.tcl : snf_top legalization after a database change
# ============================================================================

# ---------------------------------------------------------------- legalization
# Every change to the placed cells ends here, so that the fences, the
# padding and the supply connections hold after repair, hold buffers and
# spare cells. With the fences, a legalization can leave a padded cell beside a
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

# ---------------------------------------------------------------- out_valid clear
# The copy of the core reset synchronizer's last stage, which clears
# out_valid alone, and the scan bypass gates between it and the register's
# reset pin (an inverter and an OAI gate in synthesis; see floorplan.tcl).
# The gates are found by following the stage's output through cells of one
# load each, and the path must end at a reset pin within four cells.
proc valid_clear_cells {} {
  set block [ord::get_db_block]
  set copy {}
  foreach inst [$block getInsts] {
    if {[string match u_core_rstsync/*stage3_copy* [string map {\\ {}} [$inst getName]]]
        && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend copy $inst
    }
  }
  if {[llength $copy] != 1} {
    utl::error FLW 106 "[llength $copy] copies of the core reset's last stage found, 1 expected"
  }
  set cells $copy
  set net [[lindex $copy 0] findITerm Q]
  set net [$net getNet]
  for {set step 0} {$step < 4} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[$loads getMTerm] getName] eq "RESET_B"} {
      return $cells
    }
    if {[llength $loads] != 1} {
      utl::error FLW 106 "[$net getName] on the out_valid clear path drives [llength $loads] pins, 1 expected"
    }
    set gate [$loads getInst]
    lappend cells $gate
    set net {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 106 "no reset pin within four cells of the core reset's copy stage"
}

# ---------------------------------------------------------------- capture enable
# adc_valid gates the four capture clock gates along the 5 mm south strip
# through a NAND and a NOR with the capture state. Placed freely, the two
# gates sat apart from the pin and from each other and drove long wires
# with 1.5 ns edges, which repair could not buffer once routed (-0.508 ns
# at the gates' enables, run snf_top_third_pass). They are moved beside
# the adc_valid pin, so that one buffered net leaves the pin's corner.
proc after_global_placement {} {
  set block [ord::get_db_block]

  # The out_valid clear cells, locked by the floorplan beside the out_valid
  # pin, join the other cells for legalization.
  foreach inst [valid_clear_cells] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set sequential {^sg13g2_(s?df|dl|s?lgcp)}

  # Cells within three levels downstream of adc_valid
  set reached {}
  set nets [list [[$block findBTerm adc_valid] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp $sequential [[$inst getMaster] getName]]} {
          continue
        }
        if {[lsearch -exact $reached $inst] < 0} {
          lappend reached $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }

  # Of those, the ones upstream of a capture clock gate's enable
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_adc_capture/g_section\[*\].u_clkgate/u_cell} [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 4} {
    utl::error FLW 76 "[llength $gates] capture clock gates found, 4 expected"
  }
  set upstream {}
  foreach gate $gates {
    set nets [list [[$gate findITerm GATE] getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach net $nets {
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set inst [$driver getInst]
          if {[lsearch -exact $reached $inst] >= 0 && [lsearch -exact $upstream $inst] < 0} {
            lappend upstream $inst
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  if {![llength $upstream]} {
    utl::error FLW 76 "no cell between adc_valid and the capture clock gates"
  }

  set pin [lindex [[$block findBTerm adc_valid] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [[$block getCoreArea] yMin]
  set names {}
  foreach inst $upstream {
    $inst setLocation $x $y
    lappend names [$inst getName]
  }
  utl::info FLW 77 "capture enable cells moved beside adc_valid: $names"

  share_ties $::tie_max_loads $::tie_bin
}

# ---------------------------------------------------------------- shared ties
# share_ties (ties.tcl) joins the ties of the placed cells before the scan
# chains are stitched.
source flow/lib/ties.tcl

# ---------------------------------------------------------------- routed ECO
# A round on the routed block runs only when a miss remains, and repairs
# with small margins, because every changed net is routed again.
set eco_hold_floor    0.05
set eco_setup_margin  0.02
# Sign-off read 48 ps less hold at the ADC inputs than the final stage
# did (-0.022 against +0.026 ns, run snf_top_third_pass), so the top
# repairs hold with that much more margin.
set eco_hold_margin   0.08

# ---------------------------------------------------------------- before global route
# Routing layer adjustments, the Metal5 estimate and the diodes beside the
# partitions' and SRAMs' pins, their loads and the input ports' loads
# (place_edge_diodes in common.tcl).
proc before_global_route {} {
  # The band under each output SRAM carries a partition's stream and the
  # SRAM's pin nets, and the merge's queues fill the gap between the SRAMs.
  # With the route stage's adjustments of 0.65 and 0.50 on Metal2 and
  # Metal3, the top's global route kept 538 overflows, 9 nets across an
  # SRAM, at a placement density of 0.70; with 0.40 and 0.30 a global route
  # of the same clock tree database kept 3 congested gcells, and with 0.50
  # and 0.40, 48 (run snf_top_north_density). The top takes 0.40 and 0.30.
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.30

  source flow/snf_top/route_rc.tcl

  set count [place_edge_diodes]
  utl::info FLW 63 "$count diodes beside block pins, block loads and input port loads"

  # The diodes load the nets beside the blocks' pins. They are made in
  # the database, outside the timer's edits, so the placement parasitics
  # are estimated again before the repair reads them.
  estimate_parasitics -placement
  repair_electrical
  eco_legalize
}

# ---------------------------------------------------------------- router limits
# On the earlier floorplans more global-route rounds made things worse (20
# rounds after the clock tree ended at 122,868 overflows, against 7,889
# after 10), so the routers were bounded to 10 rounds and 8 passes. With
# the band above the fences open, 10 rounds end at 627 overflows and
# detailed routing at 11 violations after 8 passes (run snf_top_band), so
# the limits are raised to clear what is left.
#
# The top's long nets lose more to detailed routing than the global
# route's parasitics show: the AXI decode paths of the register block,
# spread along the south strip, went from positive slack after repair at
# global route to -1.166 ns once routed, and the routed-database ECO, which
# can only size, brought them back to -0.071 ns, where a NOR2 at its
# largest size drives 220 fF (run snf_top_fifth_pass). Repair at global
# route therefore keeps 0.2 ns of setup margin, while it can still buffer.
#
# Detailed routing added up to 30% to the capacitance and 8% to the slew
# that global route estimated on the long nets to the partitions and to
# the output SRAMs' data pins (24 misses once routed, run snf_top_closure),
# so repair at global route works to tighter limits. Hold lost 0.04 ns
# from global route to the routed database there, and the ECO that then
# mended it routed 1,979 nets again, so global route repairs hold to
# 0.10 ns.
#
# The route stage's estimate of the top's long wires is corrected before
# global routing (flow/snf_top/route_rc.tcl, an input of the route stage
# alone).
set route_limits {
  congestion_iterations 30
  end_iter              16
  setup_repair          1
  setup_margin          0.2
  slew_margin           20
  cap_margin            30
  hold_margin           0.10
}
set eco_end_iter 10

# The ECO's rerouting pushed three buffered nets 5 to 7% over their
# capacitance limit (run snf_top_margins), so a second round starts from a
# new extraction. It runs only while a miss remains.
set eco_rounds 2

# Cells that the routed-database ECO leaves unchanged are held in place
# while it legalizes, so that only the changed cells' nets are routed again.
set eco_hold_placed 1
