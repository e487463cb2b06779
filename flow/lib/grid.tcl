# ============================================================================
# grid.tcl : reserved Metal5 tracks and rail stacks
# ============================================================================

# One Metal5 track in four, on a 1.68 um period from the die origin, is left
# to the chip for trigger and slow-control wires.
set reserved_period 1.68
set reserved_width  0.20

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- reserved tracks
proc reserve_metal5_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set die [$block getDieArea]
  set period [to_dbu $::reserved_period]
  set half [expr {[to_dbu $::reserved_width] / 2}]
  set count 0
  for {set y 0} {$y <= [$die yMax]} {incr y $period} {
    set y_low [expr {max($y - $half, [$die yMin])}]
    set y_high [expr {min($y + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $y_low [$die xMax] $y_high
    incr count
  }
  utl::info FLW 10 "$count reserved Metal5 tracks blocked"
  return $count
}

# ---------------------------------------------------------------- stack vias
proc via_box {via layer width height} {
  set x [expr {[to_dbu $width] / 2}]
  set y [expr {[to_dbu $height] / 2}]
  odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] [expr {-$x}] [expr {-$y}] $x $y
}

# Two cuts side by side on each lower via, sized so that every landing pad
# meets the minimum area of 0.144 um2.
proc cut_pair {via layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach center {-205 205} {
    odb::dbBox_create $via $tech_layer [expr {$center - 95}] -95 [expr {$center + 95}] 95
  }
}

proc stack_vias {} {
  set tech [ord::get_db_tech]
  set vias [dict create]
  foreach {name bottom cut top} {
    snf_rail_via1 Metal1 Via1 Metal2
    snf_rail_via2 Metal2 Via2 Metal3
    snf_rail_via3 Metal3 Via3 Metal4
  } {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbTechVia_create $tech $name]
      via_box $via $bottom 0.70 0.29
      cut_pair $via $cut
      via_box $via $top 0.70 0.29
    }
    dict set vias $name $via
  }

  set via [$tech findVia snf_rail_via4]
  if {$via eq "NULL"} {
    set via [odb::dbTechVia_create $tech snf_rail_via4]
    via_box $via Metal4 0.70 0.29
    cut_pair $via Via4
    via_box $via Metal5 0.70 0.62
  }
  dict set vias snf_rail_via4 $via

  set via [$tech findVia snf_rail_topvia1]
  if {$via eq "NULL"} {
    set via [odb::dbTechVia_create $tech snf_rail_topvia1]
    via_box $via Metal5 0.70 0.62
    via_box $via TopVia1 0.42 0.42
    via_box $via TopMetal1 1.26 1.26
  }
  dict set vias snf_rail_topvia1 $via
  return $vias
}

# ---------------------------------------------------------------- rail stacks
# pdngen joins every rail to the TopMetal1 straps by plain stacks, which is
# what keeps the straps from being trimmed as floating. Those stacks are
# taken out again, with their fill patches, and replaced by the stepped
# ones below.
proc remove_plain_stacks {nets} {
  set block [ord::get_db_block]
  set removed 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set rail_spans [dict create]
    foreach rail [shapes_of $net Metal1 FOLLOWPIN] {
      lassign $rail x_low y_low x_high y_high
      dict lappend rail_spans [expr {($y_low + $y_high) / 2}] [list $x_low $x_high]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            continue
          }
        } elseif {[$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $rail_spans $y]} {
          continue
        }
        foreach span [dict get $rail_spans $y] {
          lassign $span x_low x_high
          if {$x >= $x_low && $x <= $x_high} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  utl::info FLW 12 "$removed plain stack vias removed"
  return $removed
}

# Each Metal1 rail reaches every TopMetal1 strap of its net that crosses it.
# A plain stack would land on Metal5 under or beside a reserved track, so
# the stack steps on Metal4 to the middle of the nearest free gap between
# reserved tracks and climbs to TopMetal1 there. A gap that holds a Metal5
# strap of the other net is skipped for the next one.
proc shapes_of {net layer type} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$type ne "" && [$box getWireShapeType] ne $type} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc gap_is_free {shapes x y} {
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low - 600 && $y <= $y_high + 600} {
      return 0
    }
  }
  return 1
}

proc add_rail_stacks {power_net ground_net} {
  set block [ord::get_db_block]
  set vias [stack_vias]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set period [to_dbu $::reserved_period]
  set pad [to_dbu 0.35]

  # The top via's TopMetal1 pad must lie within the strap: at the last row
  # a pad past the strap's end leaves a piece under the minimum width.
  set top_pad [to_dbu 0.42]
  set total 0
  foreach net_name [list $power_net $ground_net] other [list $ground_net $power_net] {
    set net [$block findNet $net_name]
    set other_straps [shapes_of [$block findNet $other] Metal5 ""]
    set rails [shapes_of $net Metal1 FOLLOWPIN]
    set straps [shapes_of $net TopMetal1 STRIPE]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach strap $straps {
      lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
      set x [expr {($strap_x_low + $strap_x_high) / 2}]
      foreach rail $rails {
        lassign $rail rail_x_low rail_y_low rail_x_high rail_y_high
        if {$x - $pad < $rail_x_low || $x + $pad > $rail_x_high} {
          continue
        }
        if {$rail_y_low < $strap_y_low || $rail_y_high > $strap_y_high} {
          continue
        }
        set y [expr {($rail_y_low + $rail_y_high) / 2}]
        set gap [expr {($y / $period) * $period + $period / 2}]
        set target ""
        foreach candidate [lsort -command [list by_distance $y] \
            [list $gap [expr {$gap - $period}] [expr {$gap + $period}]]] {
          if {$candidate - $top_pad < $strap_y_low || $candidate + $top_pad > $strap_y_high} {
            continue
          }
          if {[gap_is_free $other_straps $x $candidate]} {
            set target $candidate
            break
          }
        }
        if {$target eq ""} {
          continue
        }
        foreach name {snf_rail_via1 snf_rail_via2 snf_rail_via3} {
          odb::dbSBox_create $swire [dict get $vias $name] $x $y STRIPE
        }
        set y_low [expr {min($y, $target) - 145}]
        set y_high [expr {max($y, $target) + 145}]
        odb::dbSBox_create $swire $metal4 [expr {$x - $pad}] $y_low [expr {$x + $pad}] $y_high STRIPE
        odb::dbSBox_create $swire [dict get $vias snf_rail_via4] $x $target STRIPE
        odb::dbSBox_create $swire [dict get $vias snf_rail_topvia1] $x $target STRIPE
        incr count
      }
    }
    utl::info FLW 11 "$net_name: $count rail stacks"
    incr total $count
  }
  return $total
}

proc by_distance {reference a b} {
  return [expr {abs($a - $reference) - abs($b - $reference)}]
}
