# ============================================================================
# clock_guides.tcl : clock tree guides kept to Metal4 and Metal5
# ============================================================================

# Lower guides of the tree nets end 1.5 um from each pin, inside the 2 um
# of pin access that the rule allows, because the detailed router's wire
# ends and patches reach past their guide.
set clock_access_margin 1.50

# ---------------------------------------------------------------- tree nets
# Clock nets that drive a hardened block's pin, or a buffer, inverter or
# clock gate whose output is used, as the yield rule count finds them.
# Dummy loads have open outputs and are left out.
proc clock_tree_nets {} {
  set padded [padded_masters]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        set tree [expr {$name in $::hardened_blocks}]
      } elseif {![string match *lgcp* $name] && ($name in $padded || [string match sg13g2_tie* $name])} {
        set tree 0
      } else {
        set tree 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set tree 1
          }
        }
      }
      if {$tree} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------- guides
# The global router gives every pin a Metal1 to Metal3 guide over its whole
# gcell (7.2 um), and routes a few tree nets on the signal layers: nets that
# also clock a register, and nets that the incremental router adds. Each
# such guide is cut to the pin boxes grown by the margin, with Metal1 to
# Metal3 in each cut, and is also lifted to the clock layer of its
# direction (Metal1 and Metal2 to Metal4, Metal3 to Metal5), so that the
# guides stay joined. The detailed router follows guides by cost, not as a
# limit, so a few jogs remain where Metal4 is blocked.
proc clip_clock_guides {nets margin} {
  set tech [ord::get_db_tech]
  set grow [expr {round($margin * [$tech getDbUnitsPerMicron])}]
  set lift [dict create Metal1 [$tech findLayer Metal4] Metal2 [$tech findLayer Metal4] \
    Metal3 [$tech findLayer Metal5]]
  set access [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
  set cut 0
  foreach net $nets {
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set guides {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set flags [list [$guide getViaLayer] [$guide isCongested] [$guide isConnectedToTerm]]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $lift [$layer getName]]} {
        lappend guides [list $layer {*}$flags {*}$corners]
        continue
      }
      incr cut
      lappend guides [list [dict get $lift [$layer getName]] {*}$flags {*}$corners]
      foreach pin $pins {
        set x_low  [expr {max([$box xMin], [$pin xMin] - $grow)}]
        set y_low  [expr {max([$box yMin], [$pin yMin] - $grow)}]
        set x_high [expr {min([$box xMax], [$pin xMax] + $grow)}]
        set y_high [expr {min([$box yMax], [$pin yMax] + $grow)}]
        if {$x_low < $x_high && $y_low < $y_high} {
          foreach access_layer $access {
            lappend guides [list $access_layer {*}$flags $x_low $y_low $x_high $y_high]
          }
        }
      }
    }
    $net clearGuides
    foreach entry [lsort -unique $guides] {
      lassign $entry layer via_layer congested on_term x_low y_low x_high y_high
      set guide [odb::dbGuide_create $net $layer $via_layer \
        [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
      $guide setIsConnectedToTerm $on_term
    }
  }
  utl::info FLW 75 "$cut lower guides of [llength $nets] clock tree nets cut to pin access"
}
