# ============================================================================
# late_eco.tcl : shared ties and the diodes that the repairs left out
# ============================================================================

# The last stage of a level, on the routed block after the finish stage's
# ECO and tree repair, in two parts.
#
# Shared ties: the ties of each square of tie_bin um are joined up to the
# fanout limit (share_ties in ties.tcl). The top joins them after global
# placement already; the partition's are joined here.
#
# Diodes: they go beside the block pins before global routing
# (place_edge_diodes in common.tcl), but the repairs after that split some
# of those nets with buffers, and the new net between a buffer and an SRAM
# pin then has no diode. The kit's deck with a layer's metal counted unless
# a diode joins the gate through that layer or below (make antenna-strict)
# failed two such SRAM address nets of the partition, at ratios of 267 and
# 238 against 200. This stage takes the same pins as place_edge_diodes
# (signal inputs of an SRAM or partition not held by a tie, cell inputs that
# such a block drives, cell inputs that an input port drives, clock pins
# left out) and gives a diode to each whose net has none.
#
# Every other cell is held in place, the nets that gained a pin lose their
# wires and are routed again, and the hand-off files are written from the
# result (finish_handoff.tcl).
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/clock_guides.tcl
source flow/lib/ties.tcl

set ::clock_tree_built 1
load_stage $build/6_3_fix.odb {slow fast} 0
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $flow_sdc

# ---------------------------------------------------------------- pins
proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

proc unprotected_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]
          || [has_diode $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]
              && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend pins $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend pins $sink
          }
        }
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports || [has_diode $net]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![$sink isClocked]
          && ![[[$sink getInst] getMaster] isBlock]} {
        lappend pins $sink
      }
    }
  }
  return $pins
}

set pins [unprotected_pins]
utl::info FLW 132 "[llength $pins] block and port pins without a diode on their net"

# ---------------------------------------------------------------- ECO
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set nets [share_ties $tie_max_loads $tie_bin]
if {[llength $pins] || [llength $nets]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set diodes {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master late_diode_$index]
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    if {[lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
    lappend diodes $diode
    incr index
  }
  # The level's own legalization (eco_legalize) is not used here, because
  # the partition's also buffers nets across its middle belt. Each diode
  # carries one free site on each side, so that it stays clear of the
  # padding of the held cells beside it.
  join_fences
  apply_padding
  foreach diode $diodes {
    dpl::set_padding_inst $diode 1 1
  }
  detailed_placement -max_displacement $::max_displacement
  # Diodes that antenna repair added after routing may already stand next to
  # a padded cell (route_repair.tcl); the yield rule count reports each.
  if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 62 "placement check after the diodes: $message"
  }
  global_connect
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 133 "$index diodes placed; [llength $nets] nets with a new pin are routed again"
  global_route -end_incremental -allow_congestion

  # As in the finish stage's ECO: the tree nets' spacing rule is dropped for
  # the new routes, and the tree nets' guides are cut to pin access.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set route_options [list -output_drc $reports/late_eco_drc.rpt -verbose 1 -droute_end_iter 10]
  set stock [clip_keeping_stock [clock_tree_nets] $clock_access_margin]
  detailed_route {*}$route_options
  restore_guides $stock
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
    set stock [clip_keeping_stock [clock_tree_nets] $clock_access_margin]
    detailed_route {*}$route_options
    restore_guides $stock
  }
  set left [unprotected_pins]
  if {[llength $left]} {
    utl::error FLW 134 "[llength $left] pins still without a diode, such as\
      [[[lindex $left 0] getInst] getName]/[[[lindex $left 0] getMTerm] getName]"
  }

  # Plain fill, as after the tree repair (route_repair.tcl)
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 62 "placement check after fill: $message"
  }
  global_connect
  check_supply_pins
} else {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

write_db $build/6_4_late.odb
run_session flow/lib/finish_handoff.tcl $build/6_4_late.odb $build/6_final.odb \
  $build/logs/late_handoff.log
