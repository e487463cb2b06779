# ============================================================================
# clock.tcl : snf_part clock tree settings
# ============================================================================

# ---------------------------------------------------------------- tree
# The Liberty fanout limit of 8 binds the clock nets too, so leaves hold
# eight sinks at most, and the upper levels take a buffer every 200 um,
# which cut the registers' insertion delay by 0.3 ns against 100 um. The
# root sits at core_clk in the east column.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200

# Leaves are sized down while every sink stays within 80 ps at the slow
# corner on placement estimates. Routed leaves of buf_16 came out under
# 40 ps at the typical corner, against the clock slew limit of 150 ps.
set leaf_slew_limit      0.08
set leaf_span            120

# ---------------------------------------------------------------- macros
# The SRAM clock pins take an early branch, 0.6 ns ahead of the registers'
# mean, because their read access leaves about 1.2 ns for wire, skew and
# setup at the capture flops, and their write inputs need up to 0.89 ns of
# hold.
set cts_macro_buffer     sg13g2_buf_8
set cts_early_sinks {
  *olap_sram*            0.60
  u_fft*                 0.60
  *reorder_sram*         0.60
  *spectra_sram*         0.60
}

# ---------------------------------------------------------------- repair
set cts_hold_margin      0.05

# ---------------------------------------------------------------- yield rule
# Nets that drive clock buffers, clock gates or a partition clock pin route
# on Metal4 and Metal5 only, beyond pin access. This must be set after the
# tree is built and before global routing.
set clock_layers         Metal4-Metal5

# ---------------------------------------------------------------- gateway feeds
# A clock gateway takes its registers round the belt's east end, a detour
# that the tree builder never saw: in run clean_1_9 the registers behind the
# gateways came 0.4 to 0.8 ns after the block's mean at the slow corner,
# and 53 port registers among them broke the port skew limit of 0.5 ns at
# sign-off. Each gateway whose registers' mean arrival lies more than
# gateway_tolerance from the block's mean is fed instead by a buffer of its
# own on an earlier net of the ungated tree, chosen so that the estimated
# arrival at the gateway moves by that difference. Later rounds move the
# feed to another net with the feed's measured delay, a tree buffer that
# is left without loads is removed, and the last round only reports.
set gateway_tolerance 0.10
set gateway_rounds    3

proc clock_registers_below {iterm} {
  set registers {}
  set nets [list [$iterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_register_clock $load]} {
        lappend registers $load
        continue
      }
      set output [output_iterm [$load getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [clock_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Nets of the ungated tree, from the root through buffers only
proc ungated_tree_nets {} {
  set nets [list [root_clock_net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A tree buffer whose output net has no load left goes, and so on upwards.
proc remove_unloaded_tree {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::cts_buffers} {
      return
    }
    set input [[$driver findITerm A] getNet]
    utl::info FLW 109 "clock buffer [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc after_early_branch {} {
  set block [ord::get_db_block]
  set core_clock [get_property [lindex [all_clocks] 0] full_name]
  set names [lsort [lmap inst [$block getInsts] {
    if {![string match belt_clock_gateway_* [$inst getName]]} continue
    $inst getName
  }]]
  # Each round reads every arrival first and then makes its changes, so
  # that the timer updates once a round.
  estimate_parasitics -placement
  set delays [dict create]
  for {set round 1} {$round <= $::gateway_rounds} {incr round} {
    set ungated [dict create]
    foreach net [ungated_tree_nets] {
      dict set ungated [$net getName] 1
    }
    sta::worst_slack -max
    set mean [mean_clock_arrival $core_clock slow]
    set branches {}
    foreach branch [branch_nets] {
      set arrival [clock_arrival $branch]
      if {$arrival ne ""} {
        lappend branches [list $branch $arrival]
      }
    }
    set plans {}
    foreach name $names {
      set gateway [$block findInst $name]
      set input [$gateway findITerm A]
      if {![dict exists $ungated [[$input getNet] getName]]} {
        utl::warn FLW 107 "$name sits on a gated clock net, left as it is"
        continue
      }
      set feed [$block findInst ${name}_feed]
      if {$feed ne "NULL"} {
        set driver [tree_net_driver [[$feed findITerm A] getNet]]
        dict set delays $name [expr {[clock_arrival $input] - [clock_arrival $driver]
          - 0.0002 * [distance_um $driver $input]}]
      }
      set late [expr {[mean_arrival [clock_registers_below [$gateway findITerm X]]] - $mean}]
      utl::info FLW 108 [format "round %d: %s registers %.3f ns from the mean" $round $name $late]
      if {abs($late) > $::gateway_tolerance && $round < $::gateway_rounds} {
        lappend plans [list $name [expr {[clock_arrival $input] - $late}]]
      }
    }
    if {![llength $plans]} {
      break
    }
    set old_nets {}
    foreach plan $plans {
      lassign $plan name target
      set gateway [$block findInst $name]
      set input [$gateway findITerm A]
      set arrival [clock_arrival $input]
      set delay [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0.15}]
      set best ""
      set best_cost 1e9
      foreach entry $branches {
        lassign $entry branch branch_arrival
        if {$branch_arrival >= $arrival} {
          continue
        }
        set estimate [expr {$branch_arrival + $delay + 0.0002 * [distance_um $branch $input]}]
        set cost [expr {abs($estimate - $target)}]
        if {$cost < $best_cost} {
          set best $branch
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        utl::warn FLW 110 "no earlier clock net found for $name"
        continue
      }
      set branches [lsearch -all -inline -not -index 0 -exact $branches $best]
      lassign [$best getAvgXY] found x y
      set feed [$block findInst ${name}_feed]
      if {$feed eq "NULL"} {
        set old_net [$input getNet]
        set feed_net [add_clock_buffer ${name}_feed [$best getNet] [list $x $y]]
        $input disconnect
        $input connect $feed_net
      } else {
        set feed_input [$feed findITerm A]
        set old_net [$feed_input getNet]
        $feed_input disconnect
        $feed_input connect [$best getNet]
        $feed setLocation $x $y
      }
      lappend old_nets [$old_net getName]
      utl::info FLW 111 [format "%s fed from %s, target %.3f ns at its input" $name \
        [[$best getNet] getName] $target]
    }
    foreach net_name $old_nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        remove_unloaded_tree $net
      }
    }
    estimate_parasitics -placement
  }
}

proc tree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
