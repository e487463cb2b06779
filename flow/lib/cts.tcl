# ============================================================================
# cts.tcl : clock tree, early macro branch and timing repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl

# ---------------------------------------------------------------- tree queries
proc root_clock_net {} {
  set source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
  return [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
}

proc is_register_clock {iterm} {
  set mterm [$iterm getMTerm]
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists ::register_clock_pins($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set ::register_clock_pins($key) \
      [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return $::register_clock_pins($key)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Latest arrival of the rising clock edge at a pin, in ns
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc distance_um {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found_a xa ya
  lassign [$iterm_b getAvgXY] found_b xb yb
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

# ---------------------------------------------------------------- early sinks
# The macro clock pins are taken off the root net before the tree is built,
# so that the tree balances the registers alone.
proc detach_early_sinks {offsets} {
  set root [root_clock_net]
  set detached {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    dict for {pattern offset} $offsets {
      if {[string match $pattern [$inst getName]]} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] $offset]
        $iterm disconnect
        break
      }
    }
  }
  utl::info FLW 50 "[llength $detached] macro clock pins detached from [$root getName]"
  return $detached
}

# Buffer outputs of the ungated tree, found from the root through buffers
# only, that feed no register and have room for one more load under the
# fanout limit of 8
proc branch_nets {} {
  set nets [list [root_clock_net]]
  set branches {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      set loads 0
      set leaf 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          set leaf [expr {$leaf || [is_register_clock $load]}]
        }
      }
      if {!$leaf && $loads < 8} {
        lappend branches $output
      }
    }
  }
  return $branches
}

# Each macro gets a branch of its own from the tree net whose estimated
# arrival at the macro lies nearest to the target, the register mean less
# the macro's offset. The branch is two buffers, one at the tree net and one
# at the macro, so that the long wire between them is a branch net held to
# Metal4 and Metal5. Each buffer is reckoned at 150 ps and the wire at 0.2 ps
# per um.
proc add_clock_buffer {name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_macro_buffer] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}

proc hang_early_sinks {detached register_mean} {
  sta::worst_slack -max
  set block [ord::get_db_block]
  set branches [branch_nets]
  set by_inst [dict create]
  set targets [dict create]
  foreach entry $detached {
    lassign $entry inst_name mterm_name offset
    dict lappend by_inst $inst_name $mterm_name
    dict set targets $inst_name [expr {$register_mean - $offset}]
  }
  set index 0
  dict for {inst_name mterm_names} $by_inst {
    set target [dict get $targets $inst_name]
    set inst [$block findInst $inst_name]
    set first [$inst findITerm [lindex $mterm_names 0]]
    set best ""
    set best_cost 1e9
    foreach branch $branches {
      set arrival [clock_arrival $branch]
      if {$arrival eq ""} {
        continue
      }
      set estimate [expr {$arrival + 0.30 + 0.0002 * [distance_um $branch $first]}]
      set cost [expr {abs($estimate - $target)}]
      if {$cost < $best_cost} {
        set best $branch
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 51 "no clock branch found for $inst_name"
    }
    set branches [lsearch -all -inline -not -exact $branches $best]

    lassign [$best getAvgXY] found x y
    set trunk [add_clock_buffer clkbuf_macro_${index}_trunk [$best getNet] [list $x $y]]
    lassign [$first getAvgXY] found x y
    set leaf [add_clock_buffer clkbuf_macro_${index}_leaf $trunk [list $x $y]]
    foreach mterm_name $mterm_names {
      [$inst findITerm $mterm_name] connect $leaf
    }
    incr index
    utl::info FLW 52 [format "%s: branch %s, %.0f um away, target %.3f ns" $inst_name \
      [[$best getNet] getName] [distance_um $best $first] $target]
  }
}

# A clock gate clustered with registers leaves a leaf net that drives a
# gate, which the router would not hold to the clock layers. Such gates are
# moved to the net that feeds their leaf buffer.
proc lift_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::cts_buffers} {
      utl::warn FLW 53 "[$inst getName] stays on leaf net [$net getName]"
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $parent
    incr moved
  }
  utl::info FLW 54 "$moved clock gates moved off leaf nets"
}

# The tree builder leaves some small gated nets without leaf buffers, so a
# branch buffer can drive up to 32 registers against the fanout limit of 8.
# The loads of such a net are split in halves across their longer side
# until each group holds eight at most, and each group gets a buffer.
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap load $loads {
    list $load [lindex [$load getAvgXY] $index]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [load_groups $first] [load_groups $second]]
}

proc split_clock_fanout {} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] <= 8} {
      continue
    }
    set name [$net getName]
    foreach group [load_groups $loads] {
      set pins [lmap load $group {
        get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }]
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $::cts_macro_buffer -net $name -load_pins $pins \
        -location $location -buffer_name clkbuf_split -net_name clknet_split
    }
    incr split
  }
  utl::info FLW 57 "$split clock nets split to a fanout of 8"
}

# ---------------------------------------------------------------- leaf sizing
# The tree builder drives every leaf with its largest buffer, and the sinks
# then see about 30 ps at the slow corner. Each leaf is sized down to the
# smallest buffer that keeps its sinks within leaf_slew_limit, which saves
# area and clock power. A leaf never grows. Leaves that span more than
# leaf_span keep their buffer, because placement estimates read a routed
# leaf across the partition's SRAM belt at 40 ps where it reached 152 ps.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::cts_buffers} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![is_register_clock $iterm]} {
        set loads {}
        break
      }
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::leaf_span} {
      continue
    }
    if {[llength $loads]} {
      lappend leaves [list $inst $loads]
    }
  }
  return $leaves
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc size_clock_leaves {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sizes [lsort -command {apply {{a b} {
    expr {[master_area $a] < [master_area $b] ? -1 : 1}
  }}} $::cts_buffers]
  set pending {}
  foreach leaf [clock_leaves] {
    lassign $leaf inst loads
    lappend pending [list $inst $loads [[$inst getMaster] getName]]
  }
  set count [llength $pending]
  set before 0.0
  foreach entry $pending {
    set before [expr {$before + [master_area [lindex $entry 2]]}]
  }
  foreach size $sizes {
    foreach entry $pending {
      lassign $entry inst loads original
      set master [expr {[master_area $size] > [master_area $original] ? $original : $size}]
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    sta::worst_slack -max
    set over {}
    foreach entry $pending {
      lassign $entry inst loads original
      if {[[$inst getMaster] getName] eq $original} {
        continue
      }
      foreach pin $loads {
        if {[get_property $pin slew_max] > $::leaf_slew_limit} {
          lappend over $entry
          break
        }
      }
    }
    set pending $over
  }
  set after 0.0
  set masters [dict create]
  foreach leaf [clock_leaves] {
    set name [[[lindex $leaf 0] getMaster] getName]
    set after [expr {$after + [master_area $name]}]
    dict incr masters $name
  }
  estimate_parasitics -placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 58 [format "%d clock leaves sized (%s), %.0f um2 saved" $count \
    [join [lmap {name number} $masters {list $number $name}] ", "] \
    [expr {($before - $after) / $dbu / $dbu}]]
}

# ---------------------------------------------------------------- reports
proc report_tree {file} {
  sta::worst_slack -max
  report_clock_latency > $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  set out [open $file a]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival [get_property [lindex [all_clocks] 0] full_name] $corner]
    puts $out [format "mean register insertion delay %s: %.3f ns" $corner $mean]
    utl::info FLW 55 [format "mean register insertion delay at %s: %.3f ns" $corner $mean]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        set arrival [clock_arrival $iterm]
        if {$arrival ne ""} {
          puts $out [format "macro clock %s/%s: %.3f ns" [$inst getName] \
            [[$iterm getMTerm] getName] $arrival]
        }
      }
    }
  }
  close $out
}

# A level may define its own build_clock_tree in its clock settings, for a
# trunk of its own design. The default is the tree builder alone.
if {[info procs build_clock_tree] eq ""} {
  proc build_clock_tree {} {
    clock_tree_synthesis -root_buf $::cts_root_buffer -buf_list $::cts_buffers \
      -sink_clustering_enable -sink_clustering_size $::cts_cluster_size \
      -sink_clustering_max_diameter $::cts_cluster_diameter \
      -distance_between_buffers $::cts_buffer_distance -balance_levels \
      -repair_clock_nets -apply_ndr none
    size_clock_leaves
  }
}

load_stage $build/3_dplace.odb {slow fast}

# ---------------------------------------------------------------- tree
# Every branch above the leaves routes on Metal4 and Metal5, so the tree is
# built and timed with Metal4 wire. The tree's nets keep the default width
# and spacing, because the global router otherwise spends one round of
# congestion iterations on each clock net whose wider rule it gives up.
set_wire_rc -clock -layer Metal4
set detached [detach_early_sinks $cts_early_sinks]
apply_padding
build_clock_tree
split_clock_fanout
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree

  # The level's own buffers are made in the database, and the estimator
  # keeps its change marks for their nets: the root buffer's insert_buffer
  # below then stopped with EST-0104 (inconsistent parasitics state). A
  # placement estimate clears the marks.
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- root buffer
# The tree builder puts its root buffers amid their sinks, which leaves the
# clock port to drive over a millimeter of wire from the pin. A buffer at
# the pin drives that wire instead.
set pin_box [[lindex [[root_clock_net] getBTerms] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $cts_root_buffer -net [[root_clock_net] getName] \
  -location [list $pin_x [expr {max($pin_y, $core_margin_y)}]] \
  -buffer_name clkbuf_pin -net_name [[root_clock_net] getName]_pin

# Port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $flow_sdc

# ---------------------------------------------------------------- early branch
set core_clock [get_property [lindex [all_clocks] 0] full_name]
hang_early_sinks $detached [mean_clock_arrival $core_clock slow]
if {[llength [info procs after_early_branch]]} {
  after_early_branch
}
lift_clock_gates
eco_legalize
estimate_parasitics -placement
report_tree $reports/cts_tree_before_repair.rpt
report_stage_timing cts_tree
report_stage_hold cts_tree

# ---------------------------------------------------------------- setup repair
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement

set chained [chained_rebuffers]
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
}
eco_legalize
estimate_parasitics -placement

# ---------------------------------------------------------------- hold repair
# scan_en is freed for hold repair, so that the scan paths of the shift mode
# are repaired together with the functional ones, at both corners. Its net
# reaches every scan flop and is constant in the functional mode, so it is
# buffered here for the first time.
repair_electrical
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports scan_en]
eco_legalize
estimate_parasitics -placement

# ---------------------------------------------------------------- checks
check_constrained
report_cell_counts $reports/cts_cells.rpt
report_tree $reports/cts_tree.rpt
report_stage_timing cts
report_stage_hold cts
report_named_paths $reports/cts_paths.rpt

write_db $build/4_cts.odb
