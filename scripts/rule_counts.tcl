# ============================================================================
# rule_counts.tcl : yield rule counts on both levels and assembled
# ============================================================================

source flow/lib/common.tcl
source flow/lib/grid.tcl
source scripts/verdicts.tcl

set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set part_stage [expr {[info exists ::env(PART_STAGE)] ? $::env(PART_STAGE) : $stage}]
set levels  $build_root
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/rule_counts"}]
set damage  [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
set routed  [expr {![info exists ::env(ROUTED)] || $::env(ROUTED)}]

# A Metal1 to Metal3 shape of a restricted clock net counts as pin access
# when it lies wholly within this distance of a pin of the same net.
set pin_access 2.0

# Fill cells hold only rails and well, and the finish stage puts one in
# every empty site, so they leave a site empty for the padding rule.
# Decap cells hold devices and count as cells.
set fill_pattern sg13g2_fill_*

read_open_items rule_counts
open_report $out_dir/rule_counts.rpt

# ---------------------------------------------------------------- databases
section "Inputs"
# The partition is read into a second database, so that its cells and
# shapes can be moved to each copy's origin for the assembled top.
set top_odb [require_file $levels/snf_top/$stage.odb]
set part_odb [require_file $levels/snf_part/$part_stage.odb]
read_db $top_odb
read_liberty [require_file $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $part_odb
set top [ord::get_db_block]
set part [[$part_db getChip] getBlock]
foreach path [list $top_odb $part_odb] block [list $top $part] {
  out [format "%-44s %-9s %7d instances %7d nets" $path [$block getName] \
    [llength [$block getInsts]] [llength [$block getNets]]]
}
if {[$top getName] ne "snf_top" || [$part getName] ne "snf_part"} {
  error "expected snf_top and snf_part, read [$top getName] and [$part getName]"
}

# Each database has its own technology, so layers are compared by name.
set tech [ord::get_db_tech]
set part_tech [$part_db getTech]
set dbu [$tech getDbUnitsPerMicron]
if {[$part_tech getDbUnitsPerMicron] != $dbu} {
  error "the levels differ in database units"
}
set metal5 [$tech findLayer Metal5]
set period [to_dbu $reserved_period]
set clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
set touch [expr {[to_dbu $reserved_width] / 2}]
set padded [padded_masters]
if {![llength $padded]} {
  error "no padded masters found, Liberty not read"
}

# The copies of the partition and their placement
set copies {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "snf_part"} {
    lassign [$inst getLocation] x y
    lappend copies [list [$inst getName] $x $y [$inst getOrient]]
  }
}
set part_die [$part getDieArea]
set master [[ord::get_db] findMaster snf_part]
if {[llength $copies] != 4 || [$master getWidth] != [$part_die dx] || [$master getHeight] != [$part_die dy]
    || [$part_die xMin] != 0 || [$part_die yMin] != 0} {
  error "[llength $copies] copies of snf_part, or its view does not match its die"
}

# Shapes of a copy in top coordinates
proc place_box {copy x_low y_low x_high y_high} {
  lassign $copy name x y orient
  set width [$::part_die dx]
  set height [$::part_die dy]
  switch $orient {
    R0   { return [list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]] }
    MX   { return [list [expr {$x + $x_low}] [expr {$y + $height - $y_high}] [expr {$x + $x_high}] [expr {$y + $height - $y_low}]] }
    MY   { return [list [expr {$x + $width - $x_high}] [expr {$y + $y_low}] [expr {$x + $width - $x_low}] [expr {$y + $y_high}]] }
    R180 { return [list [expr {$x + $width - $x_high}] [expr {$y + $height - $y_high}] [expr {$x + $width - $x_low}] [expr {$y + $height - $y_low}]] }
    default { error "copy $name has orientation $orient" }
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ---------------------------------------------------------------- damage
# One fault of each rule in the partition
if {$damage ne ""} {
  set net [[$part findBTerm core_clk] getNet]
  set die_mid_x [expr {[$part_die xMax] / 2}]
  set die_mid_y [expr {[$part_die yMax] / 2}]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$part_tech findLayer Metal2] ROUTED
  $encoder addPoint [expr {$die_mid_x + 4000}] $die_mid_y
  $encoder addPoint [expr {$die_mid_x + 4000}] [expr {$die_mid_y + 50000}]
  $encoder end

  set anchor ""
  foreach inst [$part getInsts] {
    if {[[$inst getMaster] getName] in $padded} {
      set anchor $inst
      break
    }
  }
  foreach inst [$part getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE" && $name ni $padded && ![string match $fill_pattern $name]} {
      lassign [$anchor getLocation] x y
      $inst setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
      out "damage: [$inst getName] moved against [$anchor getName]"
      break
    }
  }

  set swire [odb::dbSWire_create [$part findNet VSS] ROUTED]
  set track [expr {($die_mid_y / $period) * $period}]
  odb::dbSBox_create $swire [$part_tech findLayer Metal5] $die_mid_x [expr {$track - 500}] [expr {$die_mid_x + 20000}] \
    [expr {$track + 500}] STRIPE
  out "damage: Metal2 run on core_clk, Metal5 strap piece at y [um $track]"
}

# ---------------------------------------------------------------- wiring
# Shapes of a net's routing as {via_or_layer is_via x_low y_low x_high y_high}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list $via 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# ---------------------------------------------------------------- rule a: clock layers
# A net is restricted when it drives a buffer, inverter or clock gate that
# carries the clock on, or a hardened block's clock pin. The tree's dummy
# loads have open outputs, so a leaf net with one stays unrestricted.
proc clock_outputs {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return {}
  }
  set name [$master getName]
  if {![string match *lgcp* $name] && ($name in $::padded || [string match sg13g2_tie* $name])} {
    return {}
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc restricted_nets {block} {
  set queue {}
  foreach name {core_clk axi_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  if {![llength $queue]} {
    error "[$block getName] has no clock port"
  }
  set seen [dict create]
  set restricted {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] in $::hardened_blocks} {
        set drives_tree 1
        continue
      }
      set outputs [clock_outputs [$iterm getInst]]
      if {[llength $outputs]} {
        set drives_tree 1
        lappend queue {*}$outputs
      }
    }
    if {$drives_tree} {
      lappend restricted $net
    }
  }
  return $restricted
}

proc pin_boxes {net distance} {
  set grow [to_dbu $distance]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

proc inside_any {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x_low >= $bx0 && $y_low >= $by0 && $x_high <= $bx1 && $y_high <= $by1} {
      return 1
    }
  }
  return 0
}

# Returns {nets unrouted shapes_below_metal4 shapes_above_metal5 examples}
proc count_clock_layers {block {distance ""}} {
  if {$distance eq ""} {
    set distance $::pin_access
  }
  set nets [restricted_nets $block]
  set unrouted 0
  set below 0
  set above 0
  set examples {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set boxes [pin_boxes $net $distance]
    foreach shape [wire_shapes $wire] {
      lassign $shape object is_via x_low y_low x_high y_high
      if {$is_via} {
        set level [[$object getBottomLayer] getRoutingLevel]
        set top_level [[$object getTopLayer] getRoutingLevel]
      } else {
        set level [$object getRoutingLevel]
        set top_level $level
      }
      if {$level >= 4 && $top_level <= 5} {
        continue
      }
      if {$top_level > 5} {
        incr above
        set kind above
      } elseif {[inside_any $boxes $x_low $y_low $x_high $y_high]} {
        continue
      } else {
        incr below
        set kind below
      }
      if {[llength $examples] < 5} {
        lappend examples [format "%s %s level %d at (%s, %s)" [$net getName] $kind $level \
          [um $x_low] [um $y_low]]
      }
    }
  }
  return [list [llength $nets] $unrouted $below $above $examples]
}

# ---------------------------------------------------------------- rule b: padding
# Rows of placed standard cells as {y x_low x_high padded name}, fill left out
proc row_cells {block {copy ""}} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $::fill_pattern [$master getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$copy ne ""} {
      set corners [place_box $copy {*}$corners]
    }
    lassign $corners x_low y_low x_high y_high
    set name [$inst getName]
    if {$copy ne ""} {
      set name "[lindex $copy 0]/$name"
    }
    lappend cells [list $y_low $x_low $x_high [expr {[$master getName] in $::padded}] $name]
  }
  return $cells
}

# Padded cells with a neighbor within one site, each counted once
proc count_padding {cells site_width} {
  set rows [dict create]
  foreach cell $cells {
    dict lappend rows [lindex $cell 0] $cell
  }
  set tight [dict create]
  dict for {y row} $rows {
    set row [lsort -integer -index 1 $row]
    set count [llength $row]
    for {set i 0} {$i < $count - 1} {incr i} {
      lassign [lindex $row $i] - x0 x1 padded_left name_left
      lassign [lindex $row [expr {$i + 1}]] - y0 y1 padded_right name_right
      if {$y0 - $x1 >= $site_width} {
        continue
      }
      if {$padded_left} {
        dict set tight $name_left $name_right
      }
      if {$padded_right} {
        dict set tight $name_right $name_left
      }
    }
  }
  set examples {}
  dict for {name neighbor} $tight {
    if {[llength $examples] >= 5} {
      break
    }
    lappend examples "$name beside $neighbor"
  }
  return [list [dict size $tight] $examples]
}

# ---------------------------------------------------------------- rule c: reserved Metal5
# Metal5 shapes as {x_low y_low x_high y_high kind}. A hardened block's
# view is only an abstract, so its shapes come from its own database.
proc via_metal5 {via x y kind} {
  set shapes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal5"} {
      lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind]
    }
  }
  return $shapes
}

proc metal5_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape object is_via x_low y_low x_high y_high
        if {$is_via} {
          set bbox [$object getBBox]
          lappend shapes {*}[via_metal5 $object [expr {$x_low - [$bbox xMin]}] \
            [expr {$y_low - [$bbox yMin]}] via]
        } elseif {[$object getName] eq "Metal5"} {
          lappend shapes [list $x_low $y_low $x_high $y_high wire]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          lappend shapes {*}[via_metal5 $via $x $y special_via]
        } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] special_wire]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::hardened_blocks} {
      continue
    }
    set transform [$inst getTransform]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] macro]
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "Metal5"} {
      set rect [$fill getRect]
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill]
    }
  }
  return $shapes
}

# A shape on a track overlaps the reserved band of grid.tcl. A shape near
# a track comes closer than the Metal5 spacing to a minimum-width wire on
# the track, so that the chip could not route there. The second is the
# count that the rule limits, since a track is free only if a wire fits.
proc first_track_above {y die_y_low} {
  set index [expr {int(floor($y / double($::period))) + 1}]
  set track [expr {$index * $::period}]
  if {$track < $die_y_low} {
    set track [expr {int(ceil($die_y_low / double($::period))) * $::period}]
  }
  return $track
}

proc count_reserved {shapes die_y_low die_y_high} {
  set on 0
  set near 0
  set kinds [dict create]
  set examples {}
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high kind
    set track [first_track_above [expr {$y_low - $::clearance}] $die_y_low]
    if {$track > $die_y_high || $track >= $y_high + $::clearance} {
      continue
    }
    incr near
    dict incr kinds $kind
    set track [first_track_above [expr {$y_low - $::touch}] $die_y_low]
    if {$track <= $die_y_high && $track < $y_high + $::touch} {
      incr on
    }
    if {[llength $examples] < 5} {
      lappend examples [format "%s (%s, %s)-(%s, %s) by track y %s" $kind [um $x_low] [um $y_low] \
        [um $x_high] [um $y_high] [um $track]]
    }
  }
  return [list $near $on $kinds $examples]
}

# ---------------------------------------------------------------- counts
set site_width [[[lindex [$top getRows] 0] getSite] getWidth]
set part_site [[[lindex [$part getRows] 0] getSite] getWidth]
if {$site_width != $part_site} {
  error "site widths differ between the levels"
}
set top_die [$top getDieArea]
set counts [dict create]

# Wider pin access windows are counted too, to show how far the shapes lie
set wider_windows {5.0 10.0}
foreach level {snf_part snf_top} block [list $part $top] {
  dict set counts $level clock [count_clock_layers $block]
  foreach window $wider_windows {
    dict set counts $level wider_$window [lindex [count_clock_layers $block $window] 2]
  }
  set cells($level) [row_cells $block]
  dict set counts $level padding [count_padding $cells($level) $site_width]
  set shapes($level) [metal5_shapes $block]
  set die [$block getDieArea]
  dict set counts $level reserved [count_reserved $shapes($level) [$die yMin] [$die yMax]]
}

# Assembled top
set assembled_cells $cells(snf_top)
set assembled_shapes $shapes(snf_top)
foreach copy $copies {
  lappend assembled_cells {*}[row_cells $part $copy]
  foreach shape $shapes(snf_part) {
    lassign $shape x_low y_low x_high y_high kind
    lappend assembled_shapes [list {*}[place_box $copy $x_low $y_low $x_high $y_high] $kind]
  }
}
set part_clock [dict get $counts snf_part clock]
set top_clock [dict get $counts snf_top clock]
set assembled_clock {}
foreach index {0 1 2 3} {
  lappend assembled_clock [expr {[lindex $top_clock $index] + 4 * [lindex $part_clock $index]}]
}
lappend assembled_clock [concat [lindex $top_clock 4] [lindex $part_clock 4]]
dict set counts assembled clock $assembled_clock
foreach window $wider_windows {
  dict set counts assembled wider_$window [expr {[dict get $counts snf_top wider_$window]
    + 4 * [dict get $counts snf_part wider_$window]}]
}
dict set counts assembled padding [count_padding $assembled_cells $site_width]
dict set counts assembled reserved [count_reserved $assembled_shapes [$top_die yMin] [$top_die yMax]]

# ---------------------------------------------------------------- report
section "Counts"
out "Clock layers counts Metal1 to Metal3 shapes of restricted clock nets lying"
out "beyond $pin_access um of every pin of their net, and any shape above Metal5."
out "Padding counts padded cells with another cell in the site on either side."
out "Fill cells ($fill_pattern) leave a site empty. Reserved Metal5 counts shapes"
out "closer than the Metal5 spacing to a minimum-width wire on a reserved track"
out "([um $period] um period from the die origin). The assembled top places every"
out "cell and Metal5 shape of each copy at its origin. Its clock layer count is the"
out "top's plus four times the partition's, since moving a copy changes no layer or"
out "distance."
out ""
set widths {18 6 10 10 10}
row $widths {rule limit snf_part snf_top assembled}
rule $widths
set levels_order {snf_part snf_top assembled}
set values {}
foreach level $levels_order {
  lappend values [lindex [dict get $counts $level clock] 2]
}
row $widths [list clock_layers 0 {*}$values]
set values {}
foreach level $levels_order {
  lappend values [lindex [dict get $counts $level padding] 0]
}
row $widths [list padding 0 {*}$values]
set values {}
foreach level $levels_order {
  lappend values [lindex [dict get $counts $level reserved] 0]
}
row $widths [list reserved_metal5 0 {*}$values]

section "Details"
set widths {18 10 10 10}
row $widths {item snf_part snf_top assembled}
rule $widths
foreach {label rule_name index} {
  restricted_nets clock 0
  unrouted_nets   clock 1
  above_metal5    clock 3
  touching_track  reserved 1
} {
  set values {}
  foreach level $levels_order {
    lappend values [lindex [dict get $counts $level $rule_name] $index]
  }
  row $widths [list $label {*}$values]
}
foreach window $wider_windows {
  set values {}
  foreach level $levels_order {
    lappend values [dict get $counts $level wider_$window]
  }
  row $widths [list "beyond_[expr {int($window)}]_um" {*}$values]
}
foreach level $levels_order {
  out ""
  out "$level, Metal5 shapes near a track by kind: [lindex [dict get $counts $level reserved] 2]"
  foreach rule_name {clock padding reserved} {
    foreach example [lindex [dict get $counts $level $rule_name] end] {
      out "  $rule_name: $example"
    }
  }
}

# ---------------------------------------------------------------- verdicts
section "Verdicts"
foreach level $levels_order {
  lassign [dict get $counts $level clock] nets unrouted below above
  if {$unrouted && !$routed} {
    verdict rule_counts.$level.clock_layers [expr {$below + $above == 0}] \
      "[expr {$below + $above}] shapes on the routed ones of $nets restricted nets, $unrouted unrouted nets of a placed database not judged"
  } else {
    verdict rule_counts.$level.clock_layers [expr {$below + $above == 0 && $unrouted == 0}] \
      "[expr {$below + $above}] shapes on $nets restricted nets, $unrouted unrouted"
  }
  set tight [lindex [dict get $counts $level padding] 0]
  verdict rule_counts.$level.padding [expr {$tight == 0}] "$tight padded cells with a neighbor"
  lassign [dict get $counts $level reserved] near on
  verdict rule_counts.$level.reserved_metal5 [expr {$near == 0}] "$near shapes near a track, $on on one"
}
finish_checks "rule counts"
