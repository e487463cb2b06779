# ============================================================================
# crossings.tcl : nets routed across SRAM macros
# ============================================================================

# An SRAM blocks Metal2 and Metal3 and fills Metal4 with its supply stripes,
# and Metal5 runs across, so no net may pass over one upright. The global
# router still leaves a few such nets straight across a strip when the way
# round is a detour of up to 1.3 mm, and detailed routing then shorts them
# to the stripes.

# ---------------------------------------------------------------- crossings
# Guides that reach the macro's own edge pins stay within one gcell of its
# edge, so only guides more than 7.2 um inside the outline count.
proc macro_crossings {} {
  set block [ord::get_db_block]
  set inset [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
  set interiors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::hardened_blocks} {
      continue
    }
    set box [$inst getBBox]
    lappend interiors [list $inst [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }

  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set macro ""
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal3 Metal4}} {
        continue
      }
      set box [$guide getBox]
      foreach interior $interiors {
        lassign $interior inst x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set macro $inst
          break
        }
      }
      if {$macro ne ""} {
        lappend crossings [list $net $macro]
        break
      }
    }
  }
  return $crossings
}

# ---------------------------------------------------------------- detours
# Each crossing net gets a buffer in the rows beside one end of the macro,
# which drives the pins on the far side, so that both halves of the net
# can take an L route round that end. The end nearer the net's pins is
# taken unless it lies within 20 um of the core's edge. The buffers are
# legalized by the caller.
proc detour_macro_crossings {crossings} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set margin [expr {round(20.0 * $units)}]
  set offset [expr {round(($::macro_halo + 5.0) * $units)}]
  set index  0
  foreach crossing $crossings {
    lassign $crossing net macro
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend pins $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      utl::warn FLW 71 "[$net getName] crosses [$macro getName] with no single cell driver, left as routed"
      continue
    }

    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_below [expr {[lindex [[$driver getInst] getLocation] 1] < $middle}]
    set far {}
    set sum_x 0
    foreach iterm [concat [list $driver] $pins] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      if {$iterm ne $driver && ($y < $middle) != $driver_below} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set mean_x [expr {$sum_x / ([llength $pins] + 1)}]
    set west_x [expr {[$box xMin] - $offset}]
    set east_x [expr {[$box xMax] + $offset}]
    set west_open [expr {$west_x - $margin > [$core xMin]}]
    set east_open [expr {$east_x + $margin < [$core xMax]}]
    if {$west_open && (!$east_open || abs($mean_x - $west_x) < abs($mean_x - $east_x))} {
      set x $west_x
    } elseif {$east_open} {
      set x $east_x
    } else {
      utl::warn FLW 71 "[$net getName] crosses [$macro getName] with no rows at either end, left as routed"
      continue
    }

    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set master [[ord::get_db] findMaster [expr {$clock ? $::cts_macro_buffer : "sg13g2_buf_4"}]]
    set buffer [odb::dbInst_create $block $master macro_detour_$index]
    set branch [odb::dbNet_create $block macro_detour_net_$index]
    if {$clock} {
      $branch setSigType CLOCK
    }
    $buffer setLocation $x $middle
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr index
  }
  utl::info FLW 72 "$index nets across an SRAM buffered beside one of its ends"
  return $index
}
