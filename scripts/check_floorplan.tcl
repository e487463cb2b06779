# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/lib/common.tcl
source flow/lib/grid.tcl

# Liberty is read for the padding rule, which finds sequential cells by
# their setup arcs.
read_physical_views
read_timing_views {slow}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Open items
# A miss listed in signoff/pending as floorplan.BLOCK.ITEM is reported as
# OPEN and does not fail the check. A listed item that passes fails, so that
# the list never outlives its miss.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

proc result {name ok detail} {
  set key "floorplan.$::env(BLOCK).[lindex $name 0]"
  set listed [expr {$key in $::pending && ![info exists ::env(CHECK_DAMAGE)]}]
  if {$ok && $listed} {
    set verdict STALE
    incr ::failures
  } elseif {$ok} {
    set verdict PASS
  } elseif {$listed} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-28s %-5s %s" $name $verdict $detail]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------- damage
# A copy in memory with a turned macro and the clock pin moved north, to
# show that the check fails.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      break
    }
  }
  foreach pin [[$block findBTerm core_clk] getBPins] {
    foreach box [$pin getBoxes] {
      set x_low [$box xMin]
      set x_high [$box xMax]
      set height [expr {[$box yMax] - [$box yMin]}]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer $x_low [expr {[$die yMax] - $height}] $x_high [$die yMax]
      break
    }
  }
}

# ---------------------------------------------------------------- utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# A hardened block counts with its own cells and macros, as reported by
# its last placed run.
set level_area $macro_area
foreach name $hardened_blocks {
  set copies 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      incr copies
      set level_area [expr {$level_area - [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set file [open $build_root/$name/reports/place_cells.rpt]
  set counts [dict create {*}[read $file]]
  close $file
  set level_area [expr {$level_area + $copies * ([dict get $counts area] + [dict get $counts macro_area])}]
}
set utilization [expr {($cell_area + $level_area) / $core_area}]
set free_density [expr {$cell_area / ($core_area - $macro_area)}]
result utilization [expr {$utilization <= $max_utilization}] [format \
  "%.1f%% of the core (limit %.0f%%), cells %.0f um2, macros %.0f um2, %.1f%% of the free area" \
  [expr {100 * $utilization}] [expr {100 * $max_utilization}] $cell_area $macro_area \
  [expr {100 * $free_density}]]

# ---------------------------------------------------------------- macros
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "[llength $macros] macros in $macro_orientations"}]

set order {}
foreach pattern $macro_order {
  set inst [macro_instance $pattern]
  lappend order [list $pattern [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] $inst]
}
set position_ok 1
set detail {}
if {$block_name eq "snf_part"} {
  set previous -1
  foreach entry $order {
    lassign $entry pattern x y inst
    set west_gap [expr {$x - [um [$core xMin]]}]
    if {abs($west_gap) > 0.5 || $y <= $previous} {
      set position_ok 0
    }
    lappend detail [format "%s at x+%.2f y %.1f" $pattern $west_gap $y]
    set previous $y
  }
} else {
  set previous_x1 ""
  foreach entry [lrange $order 0 3] {
    lassign $entry pattern x y inst
    set box [$inst getBBox]
    if {$previous_x1 ne ""} {
      set channel [expr {$x - $previous_x1}]
      if {$channel > 60.0 || $channel < 0} {
        set position_ok 0
      }
      lappend detail [format "channel %.2f" $channel]
    }
    if {abs(fmod($y, 15.12)) > 0.001 && abs(fmod($y, 15.12) - 15.12) > 0.001} {
      set position_ok 0
      lappend detail "$pattern off the 15.12 um grid"
    }
    set previous_x1 [um [$box xMax]]
  }
}
result macro_position $position_ok [join $detail ", "]

# ---------------------------------------------------------------- legality
# Keep-outs and padding are judged only once the cells are legal, because
# global placement leaves them off the site grid and across cut rows.
set padded [padded_masters]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $site_width} {
    incr unplaced
  }
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] [expr {[$master getName] in $padded}]]
}

# ---------------------------------------------------------------- keep-outs
set halo [expr {round($macro_halo * $dbu) - 10}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$unplaced} {
  result macro_halo 1 "not judged: $unplaced cells off the site grid before legalization"
} else {
  result macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# ---------------------------------------------------------------- pins
proc pin_side {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {none 0 0 ""}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set layer [[$box getTechLayer] getName]
  if {$y <= [$die yMin] + 1000} { return [list south [um $x] [um $y] $layer] }
  if {$y >= [$die yMax] - 1000} { return [list north [um $x] [um $y] $layer] }
  if {$x <= [$die xMin] + 1000} { return [list west [um $x] [um $y] $layer] }
  if {$x >= [$die xMax] - 1000} { return [list east [um $x] [um $y] $layer] }
  return [list inside [um $x] [um $y] $layer]
}

# Regions along an edge: the whole edge, the partition's east column, the
# gap between the output SRAMs, or the partition above an ADC bit.
proc region_of {region bterm} {
  set die $::die
  set edge_low [um [$die xMin]]
  set edge_high [um [$die xMax]]
  switch $region {
    edge {
      return [list 0 [expr {max($edge_high, [um [$die yMax]])}]]
    }
    east_column {
      set west 0
      foreach inst $::macros {
        set west [expr {max($west, [um [[$inst getBBox] xMax]])}]
      }
      return [list [expr {$west + $::macro_halo}] $edge_high]
    }
    outbuf_gap {
      set lo [macro_instance *outbuf_sram_lo*]
      set hi [macro_instance *outbuf_sram_hi*]
      return [list [um [[$lo getBBox] xMax]] [um [[$hi getBBox] xMin]]]
    }
    adc_partition {
      regexp {\[(\d+)\]} [$bterm getName] match bit
      set box [[macro_instance "u_part[expr {$bit / 96}]"] getBBox]
      return [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}

foreach {group side region} $pin_sides {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![string match $group [$bterm getName]]} {
      continue
    }
    incr count
    lassign [region_of $region $bterm] low high
    lassign [pin_side $bterm] where x y layer
    set along [expr {$side in {south north} ? $x : $y}]
    if {$where ne $side || $along < $low || $along > $high || $layer ni {Metal2 Metal3}} {
      lappend misplaced "[$bterm getName] $where $layer ([format %.1f $x], [format %.1f $y])"
    }
  }
  result "pins $group" [expr {$count > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "$count on $side, $region"}]
}

# ---------------------------------------------------------------- layers
set tech [ord::get_db_tech]
proc layer_name {level} {
  return [expr {$level > 0 ? [[[ord::get_db_tech] findRoutingLayer $level] getName] : "unset"}]
}
set signal_layers "[layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]"
set clock_layers "[layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::dbWire_getShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
      incr high_wires
      break
    }
  }
}
result routing_layers [expr {[string match *-Metal5 $signal_layers] && $clock_layers eq "Metal4-Metal5"
    && $high_wires == 0}] "signals $signal_layers, clocks $clock_layers, $high_wires nets above Metal5"

# ---------------------------------------------------------------- padding
# Each padded cell keeps one free site on both sides within its row.
if {$unplaced} {
  result padding 1 "not judged: $unplaced cells off the site grid before legalization, [llength $padded] padded masters listed"
} else {
  set tight 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] x0 x1 pad_left_cell
      lassign [lindex $cells $i] y0 y1 pad_right_cell
      if {($pad_left_cell || $pad_right_cell) && $y0 - $x1 < $site_width} {
        incr tight
      }
    }
  }
  result padding [expr {$tight == 0}] "$tight padded cells without a free site beside them"
}

# ---------------------------------------------------------------- reserved tracks
set metal5 [$tech findLayer Metal5]
set period [to_dbu $reserved_period]
set expected [expr {[$die yMax] / $period + 1}]
set tracks [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    continue
  }
  set track [expr {(([$box yMin] + [$box yMax]) / 2 + $period / 2) / $period * $period}]
  if {[$box yMin] <= $track && [$box yMax] >= $track} {
    dict set tracks $track 1
  }
}
set blocked [dict size $tracks]
set touching 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            lappend shapes [list [expr {$via_y + [$via_box yMin]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box yMin] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape y_low y_high
        set track [expr {int(ceil(($y_low - 100) / double($period))) * $period}]
        if {$track < $y_high + 100} {
          incr touching
        }
      }
    }
  }
}
result reserved_metal5 [expr {$blocked >= $expected && $touching == 0}] \
  "$blocked of $expected tracks blocked, $touching supply shapes on a reserved track"

# ---------------------------------------------------------------- scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chain_length {bterm} {
  set net [$bterm getNet]
  set length 0
  for {set step 0} {$step < 100000} {incr step} {
    foreach port [$net getBTerms] {
      if {[string match scan_in* [$port getName]]} {
        return [list $length [$port getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $length ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$master findMTerm D] ne "NULL"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[$master findMTerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $length ""]
    }
    if {$net eq "NULL"} {
      return [list $length ""]
    }
  }
  return [list $length ""]
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_length [$block findBTerm "scan_out\[$chain\]"]] length start
  lappend lengths $length
  if {$start ne "scan_in\[$chain\]"} {
    lappend broken $chain
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set ratio [expr {$shortest > 0 ? double($longest) / $shortest : 0}]
result scan_chains [expr {![llength $broken] && $shortest > 0 && $ratio <= 1.10}] \
  [format "lengths %s, longest/shortest %.3f%s" [join $lengths " "] $ratio \
    [expr {[llength $broken] ? ", broken: $broken" : ""}]]

# ---------------------------------------------------------------- verdict
if {$failures} {
  utl::error FLW 60 "$failures floorplan checks failed"
}
puts "floorplan checks passed"
