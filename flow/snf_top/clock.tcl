# ============================================================================
# clock.tcl : snf_top clock trunk and tree settings
# ============================================================================

# ---------------------------------------------------------------- leaves
# The Liberty fanout limit of 8 binds the clock nets too, so leaves hold
# eight sinks at most. The tree builder grows only the leaves below the
# trunk's taps.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set leaf_slew_limit      0.08
set leaf_span            120

# The south strip is thin and long, so the tree builder can give a leaf
# sinks a millimeter apart: one axi_clk leaf of 7 registers spanned
# 1,079 um and read 146 and 188 ps at its far sink at the typical corner
# (runs clean_1_1 and snf_top_reference), against the limit of 150 ps.
# The next widest leaves span 710 um or less and read at most 77 ps. A
# leaf that spans more than leaf_split_span keeps the group of sinks
# nearest its buffer, and every group farther than leaf_split_reach from
# the buffer gets a buffer of its own among its sinks. Sinks within
# leaf_split_gap of one another form a group.
set leaf_split_span      800
set leaf_split_reach     300
set leaf_split_gap       100

# ---------------------------------------------------------------- partitions
# Each partition's clock pin is fed ahead of the top's registers by the
# mean insertion delay of the partition's registers, which its abstract
# writes beside the slow view.
set view [open $build_root/snf_part/views/snf_part_slow.insertion]
set partition_insertion [string trim [read $view]]
close $view
utl::info FLW 56 [format "partition insertion delay %.3f ns" $partition_insertion]

# Each partition's clock pin gets a run of its own from the root, so that
# the trunk balance pads it like any other group. A partition counts at
# its pin's arrival plus the insertion delay, less partition_lag: the
# top's leaves gained 0.19 ns from placement estimates to routed
# parasitics, and the partitions' pins, fed by trunk wire on Metal4,
# less than 0.05 ns (run release_1_0).
set cts_macro_buffer     sg13g2_buf_8
set cts_early_sinks      {}
set partition_lag        0.20

# ---------------------------------------------------------------- trunk
# The root of core_clk is at the south center, 2.5 mm from the north strip
# and from either end of the south strip. Each strip is split in halves of
# equal sink count down to the taps, and the tree builder grows the leaves
# below them. A repeater drives 1 mm of Metal4 with little more delay than
# 200 um, so the trunk's repeaters stand 1 mm apart. The register file's
# gated clock spans the south strip from a gate at the west edge, so it
# gets a trunk of its own below the gate.
set trunk_buffer         sg13g2_buf_16
set trunk_segment        1000
set trunk_margin         10
set trunk_north_band     260
set gate_trunk_sinks     500
set trunk_depth {
  south 3
  north 2
  gate  3
}

# The SRAM clock pins hang on the north trunk 0.6 ns ahead of the
# registers' mean, because their read access leaves about 1.2 ns for
# wire, skew and setup at the capture flops.
set trunk_macro_leads {
  *outbuf_sram_*             0.60
}
dict set trunk_macro_leads u_part* [expr {$partition_insertion - $partition_lag}]

# The ADC capture registers are clocked 0.2 ns ahead of the mean. Their
# inputs have a minimum delay of 0 ns from the mean register and a path of
# one buffer, so at the mean nearly every bit would need a hold buffer.
#
# The axi_clk branches (taps and the register block's gates) gained 0.26
# and 0.35 ns more than core_clk's from placement estimates to routed
# parasitics (runs release_1_0 and snf_top_feeds), which left axi_clk 0.28
# and 0.42 ns late and cost the shift mode's hold at the AXI inputs. They
# count 0.30 ns later instead.
set trunk_group_leads {
  *u_adc_capture*g_section*  0.20
  trunk_axi_clk_*            0.30
  u_regs/*                   0.30
}

# ---------------------------------------------------------------- balance
# Taps, gates and SRAM feeds that come out early are padded with buffers
# in front of their input until every group lies within about one step of
# the latest group at the slow corner. Where a whole branch is early, its
# padding is placed once at the branch point.
set pad_buffer           sg13g2_buf_4
set pad_step             0.14
set pad_rounds           4

# ---------------------------------------------------------------- geometry
proc trunk_units {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc trunk_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [trunk_location $iterm] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# A point inside a macro, or within trunk_margin of one, moves to the
# nearest edge outside it.
proc trunk_clear {point} {
  lassign $point x y
  foreach box $::trunk_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $moves 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [trunk_units 20])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [trunk_units 4])}]
  return [list $x $y]
}

# Points of a straight run, one every 20 um, that lie on a macro
proc trunk_blocked {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, (abs($x1 - $x0) + abs($y1 - $y0)) / [trunk_units 20])}]
  set blocked 0
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    if {[trunk_clear [list $x $y]] ne [list $x $y]} {
      incr blocked
    }
  }
  return $blocked
}

# Halves of equal count, cut across the longer side of their box
proc trunk_halves {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [trunk_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [trunk_location $iterm] $index]
  }]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] \
    [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}

# Sinks of one clock root by region: the north strip (with the merge
# registers at the channels' north ends), the south strip, and small
# clusters in the channels between the partitions.
proc trunk_regions {sinks} {
  set partition_bottom [trunk_units $::partition_y]
  set north_strip [trunk_units [expr {$::die_height - $::trunk_north_band}]]
  set regions [dict create north {} south {}]
  set middle {}
  foreach iterm $sinks {
    lassign [trunk_location $iterm] x y
    if {$y >= $north_strip} {
      dict lappend regions north $iterm
    } elseif {$y < $partition_bottom} {
      dict lappend regions south $iterm
    } else {
      lappend middle [list $iterm $x $y]
    }
  }
  set clusters {}
  foreach entry [lsort -integer -index 1 $middle] {
    lassign $entry iterm x y
    set found 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] last_x last_y members
      if {abs($last_x - $x) < [trunk_units 100] && abs($last_y - $y) < [trunk_units 400]} {
        lappend members $iterm
        lset clusters $index [list $x $y $members]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  set index 0
  foreach cluster $clusters {
    dict set regions channel$index [lindex $cluster 2]
    incr index
  }
  return $regions
}

# ---------------------------------------------------------------- trunk
proc trunk_buffer {name input location parent} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
  $buffer setLocation {*}[trunk_clear $location]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  dict set ::trunk_parent $name $parent
  return $net
}

# Repeaters every trunk_segment along an L-shaped path, turning at the
# corner that keeps the path off the macros. Returns the last net and its
# driver.
proc trunk_run {net parent from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set corner [list $x0 $y1]
  set other [list $x1 $y0]
  if {[trunk_blocked $from $other] + [trunk_blocked $other $to]
      < [trunk_blocked $from $corner] + [trunk_blocked $corner $to]} {
    set corner $other
  }
  lassign $corner xc yc
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set segment [trunk_units $::trunk_segment]
  set index 0
  for {set distance $segment} {$distance < $length - $segment / 2} {incr distance $segment} {
    if {$distance <= $first} {
      set fraction [expr {double($distance) / $first}]
      set point [list [expr {round($x0 + ($xc - $x0) * $fraction)}] [expr {round($y0 + ($yc - $y0) * $fraction)}]]
    } else {
      set fraction [expr {double($distance - $first) / ($length - $first)}]
      set point [list [expr {round($xc + ($x1 - $xc) * $fraction)}] [expr {round($yc + ($y1 - $yc) * $fraction)}]]
    }
    set net [trunk_buffer ${name}_r$index $net $point $parent]
    set parent ${name}_r$index
    incr index
  }
  return [list $net $parent]
}

proc trunk_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *lgcp* [$master getName]]} {
    return gate
  }
  return register
}

proc trunk_select {iterms kind} {
  return [lmap iterm $iterms { if {[trunk_kind $iterm] ne $kind} continue; set iterm }]
}

proc trunk_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc trunk_lead {leads name} {
  dict for {pattern value} $leads {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return 0.0
}

# Each SRAM gets a feed buffer at its clock pins
proc trunk_macros {net parent iterms name} {
  set pins [dict create]
  foreach iterm $iterms {
    dict lappend pins [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {inst_name macro_pins} $pins {
    set feed ${name}_macro$index
    trunk_move $macro_pins [trunk_buffer $feed $net [trunk_centroid $macro_pins] $parent]
    dict set ::trunk_feeds $feed [list [lindex $macro_pins 0] [trunk_lead $::trunk_macro_leads $inst_name]]
    incr index
  }
}

# A branch from a driver at one point to a set of sinks. SRAMs hang at the
# branch's first buffer. At depth 0 the registers hang on a tap, which the
# tree builder expands, and clock gates on feed buffers of their own, so
# that no leaf net drives a gate.
proc trunk_grow {net parent from sinks depth name} {
  set point [trunk_clear [trunk_centroid $sinks]]
  lassign [trunk_run $net $parent $from $point $name] net parent
  set macros [trunk_select $sinks macro]
  set sinks [lmap iterm $sinks { if {[trunk_kind $iterm] eq "macro"} continue; set iterm }]
  if {$depth > 0 && [llength $sinks] > 16} {
    set net [trunk_buffer $name $net $point $parent]
    trunk_macros $net $name $macros $name
    set index 0
    foreach half [trunk_halves $sinks] {
      trunk_grow $net $name $point $half [expr {$depth - 1}] $name$index
      incr index
    }
    return
  }
  trunk_macros $net $parent $macros $name

  set registers [trunk_select $sinks register]
  if {[llength $registers]} {
    set tap [trunk_buffer ${name}_tap $net [trunk_centroid $registers] $parent]
    trunk_move $registers $tap
    lappend ::trunk_taps [$tap getName]
    dict set ::trunk_registers ${name}_tap [lmap iterm $registers {[$iterm getInst] getName}]
  }

  set groups {}
  set pending [trunk_select $sinks gate]
  set pending [expr {[llength $pending] ? [list $pending] : {}}]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] > 8} {
      lappend pending {*}[trunk_halves $group]
    } else {
      lappend groups $group
    }
  }
  set index 0
  foreach group $groups {
    set feed ${name}_gates$index
    trunk_move $group [trunk_buffer $feed $net [trunk_centroid $group] $parent]
    foreach iterm $group {
      trunk_gate [$iterm getInst] $feed
    }
    incr index
  }
}

# A partition's run starts with a buffer at the root and ends with a feed
# buffer at the partition's pin, with repeaters between.
proc trunk_partition {net parent from iterm} {
  set inst_name [[$iterm getInst] getName]
  set name trunk_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set net [trunk_buffer $name $net $from $parent]
  set point [trunk_location $iterm]
  lassign [trunk_run $net $name $from $point $name] net parent
  set feed ${name}_feed
  trunk_move [list $iterm] [trunk_buffer $feed $net $point $parent]
  dict set ::trunk_feeds $feed [list $iterm [trunk_lead $::trunk_macro_leads $inst_name]]
}

# A gated net with many sinks gets a trunk below the gate, with a buffer
# at the gate's output. Smaller ones go to the tree builder whole.
proc trunk_gate {gate parent} {
  set gate_name [$gate getName]
  dict set ::trunk_parent $gate_name $parent
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $sinks] <= $::gate_trunk_sinks} {
    lappend ::trunk_taps [$output getName]
    dict set ::trunk_registers $gate_name [lmap iterm $sinks {[$iterm getInst] getName}]
    return
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set location [trunk_location [$gate findITerm GCLK]]
  set name trunk_[regsub -all {[^A-Za-z0-9]+} [lindex [split $gate_name /] 0] _]
  set net [trunk_buffer ${name}_out $output $location $gate_name]
  trunk_grow $net ${name}_out $location $sinks [dict get $::trunk_depth gate] $name
}

# The stage puts a buffer at the first clock's pin once the tree is built.
# Every other clock gets its own here, so that the clocks stay level at
# every corner.
proc trunk_root {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin [trunk_clear [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set partitions [lmap iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ni $::hardened_blocks} continue
    set iterm
  }]
  set sinks [lmap iterm $sinks { if {$iterm in $partitions} continue; set iterm }]
  set root trunk_$clock
  set parent ""
  if {$clock ne [get_full_name [lindex [all_clocks] 0]]} {
    set net [trunk_buffer ${root}_pin $net $pin ""]
    set parent ${root}_pin
  }
  foreach iterm $partitions {
    trunk_partition $net $parent $pin $iterm
  }
  set net [trunk_buffer $root $net $pin $parent]
  dict for {region members} [trunk_regions $sinks] {
    if {[llength $members]} {
      set depth [expr {[dict exists $::trunk_depth $region] ? [dict get $::trunk_depth $region] : 0}]
      trunk_grow $net $root $pin $members $depth ${root}_$region
    }
  }
}

# ---------------------------------------------------------------- balance
# Mean slow-corner arrival of each group, in ns. An SRAM or a group with
# a lead counts later by its lead. The first clock's groups count later by
# the delay of the pin buffer that the other clocks already have.
proc trunk_means {} {
  set first [get_full_name [lindex [all_clocks] 0]]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set pin_delay 0.0
  foreach clock [all_clocks] {
    set buffer [[ord::get_db_block] findInst trunk_[get_full_name $clock]_pin]
    if {$buffer ne "NULL"} {
      set pin_delay [expr {[clock_arrival [$buffer findITerm X]] - [clock_arrival [$buffer findITerm A]]}]
    }
  }

  set arrivals [dict create]
  dict for {clock pins} $latencies {
    set shift [expr {$clock eq $first ? $pin_delay : 0.0}]
    dict for {pin corners} $pins {
      dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] \
        [expr {[dict get $corners slow] * 1e9 + $shift}]
    }
  }
  set means [dict create]
  dict for {group names} $::trunk_registers {
    set total 0.0
    set count 0
    foreach name $names {
      set name [string map {\\ {}} $name]
      if {[dict exists $arrivals $name]} {
        set total [expr {$total + [dict get $arrivals $name]}]
        incr count
      }
    }
    if {$count} {
      dict set means $group [expr {$total / $count + [trunk_lead $::trunk_group_leads $group]}]
    }
  }
  dict for {feed entry} $::trunk_feeds {
    lassign $entry iterm lead
    dict set means $feed [expr {[clock_arrival $iterm] + $pin_delay + $lead}]
  }
  return $means
}

proc trunk_depth_of {node} {
  set depth 0
  while {[set node [dict get $::trunk_parent $node]] ne ""} {
    incr depth
  }
  return $depth
}

proc trunk_by_depth {first second} {
  return [expr {[trunk_depth_of $first] - [trunk_depth_of $second]}]
}

proc trunk_pad {name count} {
  set input ""
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  lassign [trunk_location $input] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins $name/[[$input getMTerm] getName]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::pad_buffer -net [[$input getNet] getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkpad -net_name clknet_pad
  }
}

# Each node is padded by the least lag of the groups below it, less what
# its ancestors already took. A group rounds up from 0.7 of a step. Every
# round is legalized before it is timed, because the legalizer spreads a
# stack of pad buffers far enough to add 0.3 ns of wire.
proc trunk_balance {} {
  set pads [dict create]
  for {set round 0} {$round <= $::pad_rounds} {incr round} {
    eco_legalize
    estimate_parasitics -placement
    set means [trunk_means]
    if {$round == 0} {
      set first $means
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    utl::info FLW 61 [format "balance round %d: group means %.3f to %.3f ns" $round $earliest $latest]
    if {$latest - $earliest < $::pad_step || $round == $::pad_rounds} {
      break
    }

    set slack [dict create]
    dict for {group mean} $means {
      for {set node $group} {$node ne ""} {set node [dict get $::trunk_parent $node]} {
        set lag [expr {$latest - $mean}]
        if {![dict exists $slack $node] || [dict get $slack $node] > $lag} {
          dict set slack $node $lag
        }
      }
    }
    set applied [dict create]
    set padded 0
    foreach node [lsort -command trunk_by_depth [dict keys $slack]] {
      set parent [dict get $::trunk_parent $node]
      set above [expr {$parent eq "" ? 0.0 : [dict get $applied $parent]}]
      set rounding [expr {[dict exists $means $node] ? 0.3 : 0.0}]
      set count [expr {max(0, int(([dict get $slack $node] - $above) / $::pad_step + $rounding))}]
      if {$count} {
        trunk_pad $node $count
        dict incr pads $node $count
        incr padded $count
      }
      dict set applied $node [expr {$above + $count * $::pad_step}]
    }
    utl::info FLW 62 "balance round $round: $padded pad buffers"
  }

  set out [open $::reports/cts_trunk.rpt w]
  puts $out [format "%-56s %6s %9s %9s %5s" group sinks "first ns" "final ns" pads]
  foreach group [lsort [dict keys $means]] {
    set sinks 1
    if {[dict exists $::trunk_registers $group]} {
      set sinks [llength [dict get $::trunk_registers $group]]
    }
    set count 0
    for {set node $group} {$node ne ""} {set node [dict get $::trunk_parent $node]} {
      if {[dict exists $pads $node]} {
        incr count [dict get $pads $node]
      }
    }
    puts $out [format "%-56s %6d %9.3f %9.3f %5d" $group $sinks \
      [dict get $first $group] [dict get $means $group] $count]
  }
  close $out
}

# ---------------------------------------------------------------- wide leaves
proc manhattan_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# Groups of sinks by single linkage: a sink within leaf_split_gap of any
# member joins the group.
proc sink_groups {loads} {
  set groups {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member other point
        if {[manhattan_um $point [list $x $y]] <= $::leaf_split_gap} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    lappend joined [list $load [list $x $y]]
    set groups [concat $rest [list $joined]]
  }
  return $groups
}

proc split_wide_leaves {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::cts_buffers} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![is_register_clock $iterm]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] < 2} {
      continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $::leaf_split_span} {
      continue
    }
    set name [$net getName]
    set far 0
    foreach group [sink_groups $loads] {
      set reach [tcl::mathfunc::min {*}[lmap member $group {
        manhattan_um [lindex $member 1] [list $driver_x $driver_y]
      }]]
      if {$reach <= $::leaf_split_reach} {
        continue
      }
      set x 0.0
      set y 0.0
      set pins {}
      foreach member $group {
        lassign $member load point
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $::cts_macro_buffer -net $name -load_pins $pins \
        -location $location -buffer_name clkbuf_far -net_name clknet_far
      incr buffers
      set far 1
    }
    incr split $far
  }
  utl::info FLW 59 "$split clock leaves wider than $::leaf_split_span um split, $buffers buffers added"
}

# ---------------------------------------------------------------- build
proc build_clock_tree {} {
  set ::trunk_obstacles {}
  set margin [trunk_units $::trunk_margin]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::trunk_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set ::trunk_parent [dict create]
  set ::trunk_registers [dict create]
  set ::trunk_feeds [dict create]
  set ::trunk_taps {}
  foreach clock [all_clocks] {
    trunk_root [get_full_name $clock]
  }
  utl::info FLW 60 "[dict size $::trunk_parent] trunk buffers and gates, [llength $::trunk_taps] taps"

  clock_tree_synthesis -clk_nets [join $::trunk_taps " "] -root_buf $::cts_root_buffer \
    -buf_list $::cts_buffers -sink_clustering_enable -sink_clustering_size $::cts_cluster_size \
    -sink_clustering_max_diameter $::cts_cluster_diameter \
    -distance_between_buffers $::cts_buffer_distance -repair_clock_nets -apply_ndr none

  # The tree builder leaves some gated nets over the fanout limit, and
  # the split below them must come before the balance.
  split_clock_fanout
  split_wide_leaves
  size_clock_leaves
  set_propagated_clock [all_clocks]
  trunk_balance
}

# ---------------------------------------------------------------- repair
set cts_hold_margin      0.05

# ---------------------------------------------------------------- yield rule
# Nets that drive clock buffers, clock gates or a partition clock pin route
# on Metal4 and Metal5 only, beyond pin access. This must be set after the
# tree is built and before global routing.
set clock_layers         Metal4-Metal5

# The top's tree nets keep the router's own spacing in the tree pass (see
# route_tree.tcl). Its clock slew was 90.6 ps against 150 ps without the
# partition's rule of double spacing (run exp_tree_first), and with the
# rule the route stage slowed: the signal pass took 20 minutes against 9,
# one antenna-repair pass 20 minutes, and the tree repair's router held 2
# violations into its stubborn-tile passes (route-stage trial of the tree
# repair). The top's weak points, a 298 fF pin and 22 ps of flat setup,
# lie on signal nets that wider spacing on the tree would crowd.
set tree_spacing_rule    0
