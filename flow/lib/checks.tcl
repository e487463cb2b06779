# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ---------------------------------------------------------------- macros
# Every macro lies inside the core on the manufacturing grid, overlaps no
# other, and has one of the allowed orientations.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  foreach fault $faults {
    utl::warn FLW 20 $fault
  }
  if {[llength $faults]} {
    utl::error FLW 21 "[llength $faults] illegal macro placements"
  }
  utl::info FLW 22 "[llength $macros] macros legal"
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance is on VDD or VSS, and each net forms
# one grid that reaches its block pins. The grid check needs legal rows, so
# global placement leaves it out.
proc check_supply_pins {{grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        utl::warn FLW 23 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 24 "$open unconnected supply pins"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  utl::info FLW 25 "every supply pin connected"
}

# ---------------------------------------------------------------- cell counts
# Counts leave out the macros, fill and ties. Buffers and inverters are
# counted apart, so that the logic count stays comparable between stages.
proc report_cell_counts {file} {
  set padded [padded_masters]
  set counts [dict create cells 0 logic 0 buffers 0 flops 0 latches 0 \
    clock_gates 0 padded 0 area 0.0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] \
        + [$master getWidth] * [$master getHeight] / 1.0e6}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] \
      + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {$name in $padded} {
      dict incr counts padded
    }
    switch -glob $name {
      sg13g2_buf_* - sg13g2_inv_* { dict incr counts buffers }
      sg13g2_*dfr* - sg13g2_sdf*  { dict incr counts flops }
      sg13g2_dl[hl]*              { dict incr counts latches }
      sg13g2_*lgcp*               { dict incr counts clock_gates }
      sg13g2_tie*                 { }
      default                     { dict incr counts logic }
    }
  }
  set out [open $file w]
  dict for {key value} $counts {
    puts $out [format "%-12s %12s" $key [expr {[string match *area $key] ? [format %.0f $value] : $value}]]
  }
  close $out
  utl::info FLW 26 "cells [dict get $counts cells] logic [dict get $counts logic]\
 buffers [dict get $counts buffers] flops [dict get $counts flops]\
 padded [dict get $counts padded] area [format %.0f [dict get $counts area]] um2"
  return $counts
}

# ---------------------------------------------------------------- buffer chains
# Inner links of rebuffer chains: cells that both take their input from a
# rebuffer cell and drive exactly one other. They are returned as timing
# objects, and the count must match, because remove_buffers strips every
# buffer in the design when its list is empty or matches nothing.
proc rebuffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chained_rebuffers {} {
  set inner [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set driver [rebuffer_driver $input]
    if {$driver eq "" || ![string match *rebuffer* [$driver getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set inner [$inst getName] 1
    }
  }
  set cells {}
  foreach cell [get_cells *] {
    if {[dict exists $inner [[sta::sta_to_db_inst $cell] getName]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != [dict size $inner]} {
    utl::error FLW 27 "[dict size $inner] chained rebuffers, [llength $cells] found by name"
  }
  utl::info FLW 28 "[llength $cells] inner rebuffer links removed"
  return $cells
}
