# ============================================================================
# finish.tcl : timing ECO on the routed block and hand-off files
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/lib/extract.tcl
source flow/lib/crossings.tcl
source flow/lib/clock_guides.tcl
source flow/lib/misses.tcl

# Pins and positions of every signal net, to find the nets that an ECO
# changed or moved
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Extraction drops the router's patches from the database, which is
# written at the end, so a later ECO round extracts a saved copy in a
# session of its own.
proc write_corner_spefs_apart {prefix corners} {
  write_db ${prefix}_copy.odb
  set ::env(EXTRACT_DB) ${prefix}_copy.odb
  set ::env(EXTRACT_PREFIX) $prefix
  set ::env(EXTRACT_CORNERS) $corners
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log ${prefix}_extract.log flow/lib/extract_copy.tcl >@ stdout 2>@ stderr
  file delete ${prefix}_copy.odb
}

proc worst_slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# The routed-database repair_design estimates wires by wire load (EST-0027)
# and so does not see these misses (the partition's SRAM address pins at
# 0.75 ns against 0.595 and an SRAM output at 69 fF against 64, run
# snf_part_fifth_pass, and 28 capacitance misses on the top's long nets,
# run snf_top_fifth_pass). Each net with a miss gets one change, judged on
# the extracted parasitics:
# - a clock net: its driving buffer is sized up to the tree's largest, or,
#   where it drives one SRAM's clock pins from afar, moved beside them (see
#   move_macro_clock_driver);
# - a capacitance miss on a net that a buffer drives: the buffer is sized
#   up to twice its strength, which keeps the net and its route;
# - an SRAM input: a buffer beside the pin drives that pin alone;
# - any other net: a buffer beside the driver takes over every load, so
#   that the driver sees a short wire and the long one gets a strong
#   driver.
# Nets that join a partition pin get no new buffer: buffers placed beside
# the partitions' pin rows left 13 shorts inside a partition's outline after
# ten router passes (first finish of run snf_top_closure). Their driver is
# sized up instead, to the strongest free cell of its own function, which
# keeps the net's pins and adds no wire at the partition's edge. A long net
# is mostly wire: on net15391 of run clean_1_2 (2.5 mm from one
# sg13g2_buf_4 to three partitions, 3,267 ohm routed) the far pin read
# 2.529 ns against 2.507, and 2.027 ns with the driver an sg13g2_buf_16 on
# the same routed parasitics. Clock nets keep their skip.
proc strongest_variant {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base strength]} {
    return ""
  }
  set best ""
  set best_strength $strength
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set found [string range $name [string length $base]+1 end]
      if {[string first ${base}_ $name] == 0
          && [string is digit -strict $found] && $found > $best_strength
          && $name ni $::flow_dont_use} {
        set best $name
        set best_strength $found
      }
    }
  }
  return $best
}

# An SRAM's clock leaf buffer is made at the SRAM's clock pins, which lie
# on the edge of the SRAM that faces the logic. Where that edge is also
# the edge of a fence, the pins lie just outside the fence, the buffer
# joins no group, and the legalizer puts it beyond the next SRAM: in the
# finish-stage trial of the signoff-eco branch the reorder SRAM's leaf
# stood 300 um from the SRAM's clock pins, and the ECO's new route of that
# wire read 0.649 ns at the pins against their limit of 0.595 ns, with its
# driver already the tree's largest. A clock net that drives only the pins
# of one SRAM from more than macro_clock_reach um away therefore has its
# driver moved beside the pins, just outside the SRAM's edge, and sized to
# the tree's largest, as is the buffer that drives it, so that the long
# wire becomes part of the branch net above, which the ECO routes on the
# clock layers. The moved cell's name is kept in ::eco_moved, so that the
# ECO's legalization does not send it back.
set macro_clock_reach 50.0
set ::eco_moved {}

proc move_macro_clock_driver {net driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver_inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    return 0
  }
  set macro ""
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![[$inst getMaster] isBlock] || ($macro ne "" && $inst ne $macro)} {
      return 0
    }
    set macro $inst
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$macro eq ""} {
    return 0
  }
  set pin_x [expr {$sum_x / $count}]
  set pin_y [expr {$sum_y / $count}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
  if {$reach <= $::macro_clock_reach} {
    return 0
  }
  # The point just outside the SRAM's edge nearest the pins
  set box [$macro getBBox]
  set gap [expr {2 * $dbu}]
  set edges [list \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]] \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  if {[$driver_inst getGroup] ne "NULL"} {
    [$driver_inst getGroup] removeInst $driver_inst
  }
  $driver_inst setLocation $x $y
  $driver_inst setPlacementStatus PLACED
  lappend ::eco_moved [$driver_inst getName]
  if {[[$driver_inst getMaster] getName] ne $::cts_root_buffer} {
    replace_cell [$driver_inst getName] $::cts_root_buffer
  }
  set feed [[$driver_inst findITerm A] getNet]
  set feeder ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  set feeder_name ""
  if {$feeder ne "" && [string match sg13g2_buf_* [[$feeder getMaster] getName]]
      && [[$feeder getMaster] getName] ne $::cts_root_buffer} {
    replace_cell [$feeder getName] $::cts_root_buffer
    set feeder_name [$feeder getName]
  }
  utl::info FLW 116 [format "%s moved %.0f um to (%.1f, %.1f) beside %s's clock pins%s" \
    [$driver_inst getName] $reach [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$macro getName] [expr {$feeder_name ne "" ? ", $feeder_name sized up" : ""}]]
  return 1
}

proc buffer_electrical_misses {misses} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  set index 0
  set counts [dict create sized 0 buffers_sized 0 partition_drivers 0 macro 0 driver 0 skipped 0 \
    leaves 0 moved 0]
  foreach miss $misses {
    lassign $miss kind iterm
    set net [$iterm getNet]
    set net_name [$net getName]
    if {$kind eq "clock_sink"} {
      set sink [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name \
        -load_pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
      [$iterm getNet] setSigType CLOCK
      utl::info FLW 115 "[$sink getName] given a clock leaf of its own on $net_name"
      dict incr counts leaves
      continue
    }
    if {[dict exists $done $net_name]} {
      continue
    }
    dict set done $net_name 1
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      utl::warn FLW 85 "$kind miss on $net_name, which a port drives or joins, left as routed"
      dict incr counts skipped
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {$kind eq "capacitance" && [$net getSigType] ne "CLOCK"
        && [regexp {^sg13g2_buf_(1|2|4|8)$} $driver_master -> strength]} {
      replace_cell [$driver_inst getName] sg13g2_buf_[expr {2 * $strength}]
      dict incr counts buffers_sized
      continue
    }
    set block_pin 0
    foreach candidate [$net getITerms] {
      if {[[[$candidate getInst] getMaster] getName] in $::hardened_blocks} {
        set block_pin 1
      }
    }
    if {$block_pin && [$net getSigType] ne "CLOCK"} {
      set stronger [strongest_variant $driver_master]
      if {$stronger ne ""} {
        replace_cell [$driver_inst getName] $stronger
        utl::info FLW 87 "$kind miss on $net_name, which joins a partition pin:\
          [$driver_inst getName] sized from $driver_master to $stronger"
        dict incr counts partition_drivers
      } else {
        utl::warn FLW 86 "$kind miss on $net_name, which joins a partition pin and whose\
          driver $driver_master has no stronger variant, left as routed"
        dict incr counts skipped
      }
      continue
    }
    if {$block_pin} {
      utl::warn FLW 86 "$kind miss on clock net $net_name, which joins a partition pin, left as routed"
      dict incr counts skipped
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {[move_macro_clock_driver $net $driver]} {
        dict incr counts moved
        continue
      }
      if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]
          && [[$driver_inst getMaster] getName] ne $::cts_root_buffer} {
        replace_cell [$driver_inst getName] $::cts_root_buffer
        dict incr counts sized
      } else {
        dict incr counts skipped
      }
      continue
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set loads [list $iterm]
      set anchor $iterm
      set master sg13g2_buf_4
      dict incr counts macro
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set anchor $driver
      set master sg13g2_buf_8
      dict incr counts driver
    }
    set pins [lmap load $loads {
      get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }]
    lassign [$anchor getAvgXY] found x y
    insert_buffer -buffer_cell $master -net $net_name -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_electrical -net_name eco_electrical_net
    incr index
  }
  utl::info FLW 84 "electrical misses on [dict size $done] nets: [dict get $counts sized] clock\
    drivers, [dict get $counts buffers_sized] buffers and [dict get $counts partition_drivers]\
    partition-net drivers sized up, [dict get $counts macro] SRAM\
    inputs and [dict get $counts driver] drivers buffered, [dict get $counts leaves] clock\
    leaves added, [dict get $counts moved] SRAM clock drivers moved, [dict get $counts skipped] left"
}

set ::clock_tree_built 1
load_stage $build/5_route.odb {slow fast} 0
# The block keeps the routing layers of the last session that set them.
# The first version of the route stage's tree repair (route_repair.tcl)
# left the clock layers alone there, and the ECO's first trial then routed
# its nets on Metal4 and Metal5 only and did not converge (3,344 and 1,094
# violations, mostly Metal4 shorts), so the ECO sets them itself.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
read_constraints $flow_sdc
report_stage_timing eco_start
report_stage_hold eco_start
set misses [electrical_misses]
utl::info FLW 83 "[llength $misses] slew and capacitance misses at eco_start"

# ---------------------------------------------------------------- timing ECO
# Rounds on the extracted parasitics, eco_rounds of them (two unless the
# level sets otherwise), and up to two more while the last of them changed
# the block, so that the last repair's changes are extracted and checked
# once more. With one more round only, the partition's third round left an
# SRAM output at 65.1 fF against its limit of 64 fF, which the final
# reports counted and nothing repaired (run clean_1_10). The wires of
# every net whose pins changed or moved are removed, and only those nets
# are routed again. A later round starts from a new
# extraction of the routed result, and a round repairs only while a miss
# remains. A trial route gets no ECO, because its misses come from detours
# around congestion and its detailed routing is unfinished.
#
# The repair judges its result on estimates for the nets that it changed,
# and the extraction of the routed result read the setup slack lower: the
# top's first round ended at +0.059 ns by its own estimate and the second
# round's extraction read -0.068 ns; the second ended at +0.073 ns and the
# final reports read -0.013 ns, which stood in flat timing as well (top
# trial with the views' input transition limit). Each round after the
# first therefore repairs setup to the level's margin plus the shortfall
# measured against the round before, and a last round follows a round
# that changed the block.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 2}]
set setup_margin $eco_setup_margin
set expected ""
set changed 0
for {set round 1} {$round <= $rounds + 2} {incr round} {
if {$round > $rounds && !$changed} {
  break
}
if {$round > 1} {
  write_corner_spefs_apart $build/eco_round {slow fast}
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_round_$corner.spef
    file delete $build/eco_round_$corner.spef
  }
  report_stage_timing eco_round_$round
  report_stage_hold eco_round_$round
  set misses [electrical_misses]
  utl::info FLW 83 "[llength $misses] slew and capacitance misses at eco_round_$round"
  if {$expected ne ""} {
    set shortfall [expr {$expected - [lindex [worst_slacks] 0]}]
    set setup_margin [expr {$eco_setup_margin + max(0.0, $shortfall)}]
    utl::info FLW 102 [format "eco_round_%d: setup read %.3f ns below the last repair's\
      estimate, setup margin %.3f ns" $round $shortfall $setup_margin]
  }
}
lassign [worst_slacks] setup_slack hold_slack
set electrical [expr {([info exists eco_electrical] ? $eco_electrical : 1) && [llength $misses]}]
set changed 0
if {![info exists ::env(ROUTE_TRIAL)] && ($setup_slack < 0 || $hold_slack < $eco_hold_floor
                                         || $electrical)} {
  set changed 1
  set before [net_pins]
  set masters_before [dict create]
  set places_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  if {$electrical} {
    buffer_electrical_misses $misses
  }
  if {$setup_slack < 0} {
    # New buffers would need trees built from the routes, which the router
    # cannot give for the loaded database (RSZ-0074), so setup is repaired
    # by sizing alone.
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  set expected [lindex [worst_slacks] 0]

  # With eco_hold_placed set, every cell that the repair neither added nor
  # resized is locked while the changed cells are legalized, so that only
  # the nets of changed cells lose their wires. Left free, the legalizer
  # shifted neighbours too, and on the top 3,208 nets were routed again
  # (run snf_top_second_pass). Antenna diodes stay free: those that
  # repair added after routing may stand beside a padded cell, and only
  # moving them clears the padding.
  #
  # Repair itself shifts some unchanged cells to make room for the ones it
  # sizes: 692 on the top, which were then held where they abutted padded
  # neighbours (206 padding misses that no legalization could clear, run
  # snf_top_fifth_pass). Held cells go back to their routed positions first.
  #
  # Diodes placed beside the partitions' pins before global routing were
  # legalized with the padding in force, so they are held too. Left free,
  # each took the moving cells' padding and shifted, and the top's first
  # ECO routed 1,979 nets again for 165 hold buffers, with a short at a
  # partition's pin row (run snf_top_closure).
  set held {}
  if {[info exists eco_hold_placed] && $eco_hold_placed} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
          && $name ni $::eco_moved
          && ([[$inst getMaster] getName] ne "sg13g2_antennanp"
              || [string match edge_diode_* $name])
          && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        lassign [dict get $places_before $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          incr restored
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    utl::info FLW 66 "[llength $held] unchanged cells held in place for the ECO legalization,\
      $restored of them returned to their routed positions"
    # Every cell that moves carries one free site on each side of its own,
    # so that it also stays clear of the padding of the held cells beside
    # it.
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
      }
    }
    utl::info FLW 82 "$padded moving cells padded by one site on each side"
  }
  eco_legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set after [net_pins]
  set touched 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 60 "$touched nets changed by the ECO"
  # The incremental route writes no congestion report of its own: given a
  # file, it wrote the route stage's report under a name made of one stray
  # byte in the working folder (clean build 1.4), so none is asked for.
  global_route -end_incremental -allow_congestion
  set crossings [macro_crossings]
  if {[llength $crossings]} {
    utl::warn FLW 74 "[llength $crossings] nets routed across an SRAM by the ECO, such as\
      [[lindex $crossings 0 0] getName]"
  }

  # The router starts from the routed block and holds its last few
  # violations after a handful of passes, so it stops after 10.
  set route_options [list -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {[info exists eco_end_iter] ? $eco_end_iter : 10}]]
  # The tree nets' rule of double spacing on Metal4 and Metal5 (see
  # route_tree.tcl) is dropped for the ECO's routes, which must converge
  # within their few passes. With the rule, one pass of the top's antenna
  # repair route took 20 minutes (route-stage trial of the tree repair),
  # where passes without it took under one (run exp_tree_first). The
  # tree's wiring keeps its spacing; only the nets that the ECO routes
  # again may come nearer to it.
  set spaced 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr spaced
    }
  }
  utl::info FLW 99 "spacing rule dropped from $spaced tree nets for the ECO's routes"
  set stock [clip_keeping_stock [clock_tree_nets] $clock_access_margin]
  detailed_route {*}$route_options
  restore_guides $stock
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
    set stock [clip_keeping_stock [clock_tree_nets] $clock_access_margin]
    detailed_route {*}$route_options
    restore_guides $stock
  }
}
}

# ---------------------------------------------------------------- tree repair
# Tree nets that the ECO's routes moved down route again on the clock
# layers, and fill goes in, in a session of its own (route_repair.tcl);
# what violations that leaves are mended in the signals' layer range in
# the next (route_fix.tcl), and the hand-off files are written in the
# last (finish_handoff.tcl).
set ::env(ROUTE_END_ITER) [expr {[info exists eco_end_iter] ? $eco_end_iter : 10}]
set ::env(REPAIR_STAGE) eco
write_db $build/6_1_eco.odb
run_session flow/lib/route_repair.tcl $build/6_1_eco.odb $build/6_2_tree.odb $build/logs/eco_repair.log
run_session flow/lib/route_fix.tcl $build/6_2_tree.odb $build/6_3_fix.odb $build/logs/eco_fix.log
run_session flow/lib/finish_handoff.tcl $build/6_3_fix.odb $build/6_final.odb $build/logs/finish_handoff.log
