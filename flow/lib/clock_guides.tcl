# ============================================================================
# clock_guides.tcl : clock tree guides kept to Metal4 and Metal5
# ============================================================================

# Lower guides of the tree nets end 1.5 um from each pin, inside the 2 um
# of pin access that the rule allows, because the detailed router's wire
# ends and patches reach past their guide.
set clock_access_margin 1.50

# Signal nets route on Metal2 to Metal5, with Metal1 for pin access only.
set signal_layers Metal2-Metal5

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

# ---------------------------------------------------------------- tree first
# Routed together with the signals, tree nets stepped 2 to 5 um on Metal3
# or Metal2 from their pins to a free Metal4 track, and ran along the SRAM
# edges on Metal3 where Metal4 was full: 228 shapes at the partition and
# 496 at the top in clean build 1.4, after guides cut to pin access, Metal3
# fences and a first pass of their own on all layers (run record of the
# seventh pass). The route stage therefore routes the tree nets first and
# alone with Metal4 and Metal5 as the only routing layers: the detailed
# router then reaches each Metal1 pin by a via stack within its pin access
# and draws no Metal1 to Metal3 wire. A detailed router keeps its layer
# range and pin access from its first run to the end of the session (a
# second run in the same session routed the signals from Metal4 too, with
# 65,000 violations in its first pass), so the tree pass runs in a session
# of its own. The other nets then route in the next session, whose first
# pass routes only nets without wiring, so the tree's wiring stands unless
# a violation lies on it. Holding the tree nets as special nets for that
# pass was tried and dropped: the router renews access points only for
# the nets that it routes, and it or the global router then crashed on a
# held net's stale ones.
#
# A hardened block's clock pin lies on Metal2 at the block's edge, where
# a via stack stands on the block's obstruction (first trial at the top:
# 20 shorts on the four feed nets), so nets with a block pin route with
# the signals.
proc tree_first_nets {nets} {
  set first {}
  foreach net $nets {
    set block_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_pin 1
      }
    }
    if {!$block_pin} {
      lappend first $net
    }
  }
  return $first
}

# A net's guides are taken away for a detailed route that must not route
# it, and put back after it.
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $net clearGuides
  return $guides
}

proc put_guides {net guides} {
  foreach entry $guides {
    lassign $entry layer via_layer congested on_term jumper x_low y_low x_high y_high
    set guide [odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $guide setIsConnectedToTerm $on_term
    $guide setIsJumper $jumper
  }
}

# Every net but the given ones and the supply nets loses its guides, which
# are returned as a list of net and guides, for put_guides after one
# detailed route: the router then routes the given nets alone.
proc guides_aside {nets} {
  set kept [dict create]
  foreach net $nets {
    dict set kept [$net getName] 1
  }
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $kept [$net getName]] || [$net isSpecial]} {
      continue
    }
    set guides [take_guides $net]
    if {[llength $guides]} {
      lappend saved $net $guides
    }
  }
  return $saved
}

# A net of the list without a wire stops the run with message FLW id.
proc require_routed {nets id text} {
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    utl::error FLW $id "$unrouted $text"
  }
}

# Tree nets alone on the clock layers; the other nets' guides are set
# aside for the pass and put back after it.
proc route_tree_alone {nets options} {
  set saved [guides_aside $nets]
  # The tree nets' own guides are cut to pin access for the pass, and the
  # global router's guides are put back after it: later sessions rebuild
  # global routes from the guides, and the cut ones joined Metal1 to
  # Metal3 directly (antenna repair stopped with ANT-0015 on the top's
  # first trial).
  set stock {}
  foreach net $nets {
    set guides [take_guides $net]
    put_guides $net $guides
    lappend stock $net $guides
  }
  clip_clock_guides $nets $::clock_access_margin
  utl::info FLW 89 "[llength $nets] clock tree nets routed on $::clock_layers before\
    [expr {[llength $saved] / 2}] other nets"
  set_routing_layers -signal $::clock_layers -clock $::clock_layers
  detailed_route {*}$options
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {net guides} $saved {
    put_guides $net $guides
  }
  foreach {net guides} $stock {
    $net clearGuides
    put_guides $net $guides
  }
  require_routed $nets 91 "clock tree nets left unrouted by the tree pass"
}

# Nets routed alone in the session's own layer range: the other nets'
# guides are set aside for one detailed route and put back after it.
proc route_alone {nets options} {
  set saved [guides_aside $nets]
  utl::info FLW 101 "[llength $nets] nets routed alone: [lmap net $nets {$net getName}]"
  detailed_route {*}$options
  foreach {net guides} $saved {
    put_guides $net $guides
  }
}

# Runs a stage's next step in a session of its own, which reads in_odb
# and writes out_odb, with its own log.
proc run_session {script in_odb out_odb log} {
  set command [list openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log $script]
  utl::info FLW 92 "[file tail $script]: $in_odb to $out_odb, log $log"
  set ::env(SESSION_IN) $in_odb
  set ::env(SESSION_OUT) $out_odb
  file delete -force $out_odb
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    utl::error FLW 93 "[file tail $script] failed: $message"
  }
  if {![file exists $out_odb]} {
    utl::error FLW 94 "[file tail $script] wrote no $out_odb"
  }
}

# ---------------------------------------------------------------- tree repair
# Tree nets with Metal1 to Metal3 wire beyond the pin access window, the
# shapes that the clock-layer yield rule counts. Later detailed routes in
# the signals' layer range (the signal pass, antenna repair, the ECO)
# reroute tree nets that a violation lies on, and may move them down.
proc tree_rule_window {} {
  return 2.0
}

proc misrouted_tree_nets {nets} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr {round([tree_rule_window] * $dbu)}]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set low 0
    while {!$low && [$iterator getNextPath $path]} {
      while {!$low && [$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level >= 4} {
          continue
        }
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1
              && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        set low [expr {!$inside}]
      }
    }
    if {$low} {
      lappend found $net
    }
  }
  return $found
}

# Tree nets that a later route moved down lose their wires and route again
# alone on the clock layers, with guides cut to pin access; the other nets
# keep their wires and guides, and only those that a violation lies on are
# routed again, in the same layer range.
proc reroute_tree_nets {nets options} {
  set moved [misrouted_tree_nets $nets]
  utl::info FLW 95 "[llength $moved] of [llength $nets] clock tree nets with Metal1 to Metal3\
    wire beyond pin access: [lrange [lmap net $moved {$net getName}] 0 5]"
  if {![llength $moved]} {
    return 0
  }
  foreach net $moved {
    odb::dbWire_destroy [$net getWire]
  }
  set stock [clip_keeping_stock $moved $::clock_access_margin]
  set_routing_layers -signal $::clock_layers -clock $::clock_layers
  detailed_route {*}$options
  # The block keeps the routing layers that were set last, and the next
  # stage reads them from the database.
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  restore_guides $stock
  require_routed $moved 96 "clock tree nets left unrouted by the tree repair"
  set left [misrouted_tree_nets $nets]
  utl::info FLW 97 "[llength $left] clock tree nets with Metal1 to Metal3 wire beyond pin\
    access after the tree repair"
  return [llength $moved]
}

# Guides cut to pin access for one detailed route, and the global
# router's guides put back after it: a later session's antenna repair
# rebuilds global routes from the guides, and the cut ones joined Metal1
# to Metal3 directly (ANT-0015).
proc clip_keeping_stock {nets margin} {
  set stock {}
  foreach net $nets {
    set guides [take_guides $net]
    put_guides $net $guides
    lappend stock $net $guides
  }
  if {[llength $nets]} {
    clip_clock_guides $nets $margin
  }
  return $stock
}

proc restore_guides {stock} {
  foreach {net guides} $stock {
    $net clearGuides
    put_guides $net $guides
  }
}
