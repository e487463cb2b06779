# ============================================================================
# level_figures.tcl : utilization, port register clocks and scan chains
# ============================================================================

source flow/lib/common.tcl
source scripts/verdicts.tcl

set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set levels   $build_root
set netlists [expr {[info exists ::env(NETLISTS)] ? $::env(NETLISTS) : $levels}]
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/checks/flat_timing"}]
set out_dir  [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/level_figures"}]
set damage   [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
set copies   {u_part0 u_part1 u_part2 u_part3}
set sessions [expr {[info exists ::env(LATENCY_SESSIONS)] ? $::env(LATENCY_SESSIONS)
                    : "func_slow func_fast shift_slow shift_fast"}]

# Cells that the platform puts in empty sites
set fill_patterns {sg13g2_fill_* sg13g2_decap_*}

read_open_items level_figures
open_report $out_dir/level_figures.rpt

# ---------------------------------------------------------------- inputs
section "Inputs (stage $stage)"
set inputs [dict create \
  top_odb      $levels/snf_top/$stage.odb \
  part_odb     $levels/snf_part/$stage.odb \
  top_netlist  $netlists/snf_top/$stage.v \
  part_netlist $netlists/snf_part/$stage.v]
foreach session $sessions {
  dict set inputs latency_$session $flat_dir/flat_${session}_latency.tsv
}
dict for {name path} $inputs {
  require_file $path
  out [format "%-20s %s" $name $path]
}

read_db [dict get $inputs top_odb]
set part_db [odb::dbDatabase_create]
odb::read_db $part_db [dict get $inputs part_odb]
set top [ord::get_db_block]
set part [[$part_db getChip] getBlock]

# ---------------------------------------------------------------- utilization
proc is_fill {name} {
  foreach pattern $::fill_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc level_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 fill 0.0 macros 0.0 macro_count 0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock] && [$master getName] in $::hardened_blocks} {
      dict incr areas blocks
    } elseif {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      dict incr areas macro_count
    } elseif {[$master getType] ne "CORE"} {
      continue
    } elseif {[is_fill [$master getName]]} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

# Cells of every level and all macros over the top core
set top_areas [level_areas $top]
set part_areas [level_areas $part]
set dbu [$top getDbUnitsPerMicron]
set core [$top getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set copy_count [dict get $top_areas blocks]
set cell_area [expr {[dict get $top_areas cells] + $copy_count * [dict get $part_areas cells]}]
set macro_area [expr {[dict get $top_areas macros] + $copy_count * [dict get $part_areas macros]}]
set macro_count [expr {[dict get $top_areas macro_count] + $copy_count * [dict get $part_areas macro_count]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

section "Utilization"
out "Areas are in um2. Fill and decap cells are left out of the cells and shown apart."
out ""
set widths {12 8 12 12 8 12}
row $widths {level copies cells macros count fill}
rule $widths
row $widths [list snf_top 1 [format %.0f [dict get $top_areas cells]] \
  [format %.0f [dict get $top_areas macros]] [dict get $top_areas macro_count] \
  [format %.0f [dict get $top_areas fill]]]
row $widths [list snf_part $copy_count [format %.0f [dict get $part_areas cells]] \
  [format %.0f [dict get $part_areas macros]] [dict get $part_areas macro_count] \
  [format %.0f [dict get $part_areas fill]]]
row $widths [list total - [format %.0f $cell_area] [format %.0f $macro_area] $macro_count -]
out ""
out [format "top core %.2f x %.2f um, %.0f um2; utilization %.2f%% (limit %.0f%%)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
  [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
set utilization_ok [expr {$utilization <= $max_utilization && $macro_count == 18 && $copy_count == 4}]

# ---------------------------------------------------------------- port register clocks
# Each register must lie within 3% of the period or 500 ps of the mean,
# whichever is wider, as sign-off allows where macros are present.
proc read_latency {path} {
  set data [dict create registers {} means {} periods {}]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    switch [lindex $line 0] {
      stage    { dict set data stage [lindex $line 1] }
      period   { dict set data periods [lindex $line 1] [lindex $line 2] }
      mean     { dict set data means [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
      register { dict lappend data registers [lrange $line 1 end] }
      default  { error "$path: unread line: $line" }
    }
  }
  close $stream
  if {![llength [dict get $data registers]] || ![dict size [dict get $data means]]} {
    error "$path holds no registers"
  }
  if {![dict exists $data stage] || [dict get $data stage] ne $::stage} {
    error "$path was written for another stage than $::stage"
  }
  return $data
}

section "Clock arrival at port registers"
out "Latency is the mean of the early and late arrival of the active edge (ns)."
out "Offset is the latency less the mean over every register of the clock in"
out "the flat design, and is the one judged. Own is the latency less the mean"
out "of the register's own level, as that level's sign-off reads it. Groups:"
out "port_in and port_out at the top's ports, boundary_in and boundary_out on"
out "paths through the partition pins (both sides), each split by level."
set beyond 0
set judged 0
set skew_rows {}
foreach session $sessions {
  lassign [split $session _] mode corner
  set data [read_latency [dict get $inputs latency_$session]]

  # A damaged run clocks one boundary register of the partition later than
  # any other register lies from the mean, by one more limit.
  if {$damage eq "clock" && $session eq [lindex $sessions 0]} {
    set registers [dict get $data registers]
    set furthest 0.0
    foreach register $registers {
      lassign $register clock level role early late name
      set offset [expr {($early + $late) / 2.0 - [lindex [dict get $data means $clock all] 1]}]
      set furthest [expr {max($furthest, abs($offset))}]
    }
    set index [lsearch -glob $registers {* u_part0 boundary_in *}]
    lassign [lindex $registers $index] clock level role early late name
    set offset [expr {($early + $late) / 2.0 - [lindex [dict get $data means $clock all] 1]}]
    set shift [expr {$furthest - $offset + max(0.03 * [dict get $data periods $clock], 0.5)}]
    lset registers $index [list $clock $level $role [expr {$early + $shift}] [expr {$late + $shift}] $name]
    dict set data registers $registers
    out "damage: $name clocked [format %.3f $shift] ns later"
  }

  out ""
  out "Mode $mode, corner $corner. Insertion delay by level:"
  set widths {10 10 8 10}
  row $widths {clock level count mean_ns}
  rule $widths
  dict for {clock levels} [dict get $data means] {
    foreach level [lsort [dict keys $levels]] {
      lassign [dict get $levels $level] count mean
      row $widths [list $clock $level $count $mean]
    }
  }

  set groups [dict create]
  foreach register [dict get $data registers] {
    lassign $register clock level role early late name
    set latency [expr {($early + $late) / 2.0}]
    set offset [expr {$latency - [lindex [dict get $data means $clock all] 1]}]
    set own [expr {$latency - [lindex [dict get $data means $clock $level] 1]}]
    incr judged
    if {abs($offset) > max(0.03 * [dict get $data periods $clock], 0.5)} {
      incr beyond
    }
    set key [list $clock $role $level]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 1e9 -1e9 0.0 "" 0.0]
    }
    lassign [dict get $groups $key] count low high worst worst_name worst_own
    if {abs($offset) > abs($worst) || $worst_name eq ""} {
      set worst $offset
      set worst_name $name
    }
    if {abs($own) > abs($worst_own)} {
      set worst_own $own
    }
    dict set groups $key [list [incr count] [expr {min($low, $latency)}] \
      [expr {max($high, $latency)}] $worst $worst_name $worst_own]
  }

  out ""
  out "Mode $mode, corner $corner. Port and boundary registers:"
  set widths {10 13 8 6 9 9 10 10 9 40}
  row $widths {clock role level count low_ns high_ns offset_ns own_ns limit_ns worst_register}
  rule $widths
  set spread_low 1e9
  set spread_high -1e9
  foreach key [lsort [dict keys $groups]] {
    lassign $key clock role level
    lassign [dict get $groups $key] count low high worst worst_name worst_own
    set period [dict get $data periods $clock]
    set limit [expr {max(0.03 * $period, 0.5)}]
    set spread_low [expr {min($spread_low, $low)}]
    set spread_high [expr {max($spread_high, $high)}]
    row $widths [list $clock $role $level $count [format %.3f $low] [format %.3f $high] \
      [format %+.3f $worst] [format %+.3f $worst_own] [format %.3f $limit] $worst_name]
  }
  lappend skew_rows [list $mode $corner [format %.3f [expr {$spread_high - $spread_low}]]]
}
out ""
out "Spread of latency over all port and boundary registers (ns):"
set widths {8 8 10}
row $widths {mode corner spread_ns}
rule $widths
foreach skew_row $skew_rows {
  row $widths $skew_row
}

# ---------------------------------------------------------------- netlists
# Netlist reader for write_verilog output
proc net_name {text} {
  set text [string trim $text]
  return [expr {[string index $text 0] eq "\\" ? [string range $text 1 end] : $text}]
}

# Masters are looked up in both databases, since each holds only its own
# level's macros.
proc pin_direction {master pin} {
  foreach db [list [ord::get_db] $::part_db] {
    set db_master [$db findMaster $master]
    if {$db_master ne "NULL"} {
      set mterm [$db_master findMTerm $pin]
      return [expr {$mterm eq "NULL" ? "" : [$mterm getIoType]}]
    }
  }
  return ""
}

proc read_netlist {path} {
  set stream [open $path]
  set text "\n[read $stream]"
  close $stream
  set modules [dict create]
  set start 0
  while {[set start [string first "\nmodule " $text $start]] >= 0} {
    incr start
    set stop [string first "\nendmodule" $text $start]
    if {$stop < 0} {
      error "$path: module without endmodule"
    }
    set body [string range $text $start $stop]
    set start [expr {$stop + 10}]
    set name [lindex [split [string trim [string range $body 7 [string first "(" $body]]] " ("] 0]
    set body [string range $body [expr {[string first ";" $body] + 1}] end]
    set ranges [dict create]
    set drivers [dict create]
    set instances [dict create]
    set directions [dict create]
    foreach statement [split [string map {"\n" " "} $body] ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb port]} {
        set port [net_name $port]
        dict set directions $port $direction
        if {$msb ne ""} {
          dict set ranges $port [list $msb $lsb]
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            if {$direction eq "input"} {
              dict set drivers "$port\[$bit\]" [list port "$port\[$bit\]"]
            }
          }
        } elseif {$direction eq "input"} {
          dict set drivers $port [list port $port]
        }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        dict set drivers [net_name $left] [list alias [net_name $right]]
      } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst pins]} {
        set inst [net_name $inst]
        set connections [dict create]
        foreach {- pin value} [regexp -all -inline {\.(\S+?)\s*\(\s*(\{[^\}]*\}|[^\(\)]*?)\s*\)} $pins] {
          dict set connections $pin $value
        }
        dict set instances $inst [list $master $connections]
      } elseif {$statement ne "" && ![regexp {^wire\s} $statement]} {
        error "$path: unread statement: [string range $statement 0 80]"
      }
    }
    dict set modules $name [dict create ranges $ranges drivers $drivers \
      instances $instances directions $directions]
  }
  return $modules
}

# Bits of a bus pin of a macro, from the most significant down
proc master_bus_bits {master pin} {
  foreach db [list [ord::get_db] $::part_db] {
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL"} {
      continue
    }
    set indices {}
    foreach mterm [$db_master getMTerms] {
      set name [$mterm getName]
      set prefix [string length $pin]
      if {[string range $name 0 [expr {$prefix - 1}]] eq $pin
          && [regexp {^\[(\d+)\]$} [string range $name $prefix end] -> index]} {
        lappend indices $index
      }
    }
    return [lmap index [lsort -integer -decreasing $indices] {string cat $pin "\[$index\]"}]
  }
  return {}
}

# Drivers of every net, bus pins split by bit
proc bind_instances {modules name} {
  set module [dict get $modules $name]
  set drivers [dict get $module drivers]
  set pin_nets [dict create]
  dict for {inst entry} [dict get $module instances] {
    lassign $entry master connections
    set is_module [dict exists $modules $master]
    dict for {pin value} $connections {
      set nets {}
      if {[string index $value 0] eq "\{"} {
        foreach part [split [string range $value 1 end-1] ","] {
          lappend nets [net_name $part]
        }
      } else {
        lappend nets [net_name $value]
      }
      set bits [list $pin]
      if {$is_module && [dict exists $modules $master ranges $pin]} {
        lassign [dict get $modules $master ranges $pin] msb lsb
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          lappend bits "$pin\[$bit\]"
        }
      } elseif {!$is_module && [llength $nets] > 1} {
        set bits [master_bus_bits $master $pin]
      }
      if {[llength $bits] != [llength $nets]} {
        error "$name/$inst pin $pin: [llength $nets] nets for [llength $bits] bits"
      }
      foreach bit $bits net $nets {
        dict set pin_nets $inst $bit $net
        if {$is_module} {
          set direction [dict get $modules $master directions [regsub {\[\d+\]$} $bit ""]]
        } else {
          set direction [pin_direction $master $bit]
          if {$direction eq ""} {
            error "$master has no pin $bit"
          }
        }
        if {$direction eq "OUTPUT" || $direction eq "output"} {
          dict set drivers $net [list pin $inst $bit]
        }
      }
    }
  }
  dict set modules $name drivers $drivers
  dict set modules $name pin_nets $pin_nets
  return $modules
}

# ---------------------------------------------------------------- scan chains
# Chains are traced back from scan_out through scan flops (SCD), lockup
# latches (D), buffers, inverters and hold delay cells (A), and across the
# copies' ports. Any other cell breaks the chain.
proc trace_chain {modules bit} {
  set scope {}
  set module snf_top
  set net "scan_out\[$bit\]"
  set flops 0
  set part_flops 0
  set latches 0
  set buffers 0
  set members {}
  for {set step 0} {$step < 200000} {incr step} {
    set drivers [dict get $modules $module drivers]
    if {![dict exists $drivers $net]} {
      return [list broken "no driver of $module net $net" $flops $latches $buffers $members]
    }
    set driver [dict get $drivers $net]
    switch [lindex $driver 0] {
      alias {
        set net [lindex $driver 1]
      }
      port {
        set port [lindex $driver 1]
        if {$module eq "snf_top"} {
          if {![regexp {^scan_in\[(\d+)\]$} $port -> start]} {
            return [list broken "reaches port $port" $flops $latches $buffers $members]
          }
          return [list $start "" $flops $latches $buffers $members]
        }
        set inst [lindex $scope end]
        set scope [lrange $scope 0 end-1]
        set module snf_top
        set net [dict get $modules $module pin_nets $inst $port]
      }
      pin {
        lassign $driver - inst pin
        set master [lindex [dict get $modules $module instances $inst] 0]
        set pins [dict get $modules $module instances $inst]
        set connections [lindex $pins 1]
        if {[dict exists $modules $master]} {
          lappend scope $inst
          set module $master
          set net $pin
          continue
        }
        set prefix [join [concat $scope [list $inst]] /]
        if {[dict exists $connections SCD] && $pin eq "Q"} {
          incr flops
          lappend members $prefix
          set net [dict get $modules $module pin_nets $inst SCD]
        } elseif {[dict exists $connections D] && $pin eq "Q"
                  && ([dict exists $connections GATE] || [dict exists $connections GATE_N])} {
          incr latches
          set net [dict get $modules $module pin_nets $inst D]
        } elseif {[dict exists $connections A] && [dict size $connections] <= 4
                  && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
          incr buffers
          set net [dict get $modules $module pin_nets $inst A]
        } else {
          return [list broken "passes $master $prefix/$pin" $flops $latches $buffers $members]
        }
      }
    }
  }
  return [list broken "no end after 200000 steps" $flops $latches $buffers $members]
}

set modules [read_netlist [dict get $inputs part_netlist]]
set modules [dict merge $modules [read_netlist [dict get $inputs top_netlist]]]
foreach name {snf_part snf_top} {
  if {![dict exists $modules $name]} {
    error "no module $name in the netlists"
  }
}
set modules [bind_instances $modules snf_part]
set modules [bind_instances $modules snf_top]

# A damaged run cuts partition chain 2 open at its third flop, in the
# module, so that the chain of every copy breaks.
if {$damage eq "chain"} {
  lassign [trace_chain $modules 10] - - - - - members
  set member [lindex $members 2]
  set victim [string range $member [expr {[string first / $member] + 1}] end]
  dict unset modules snf_part drivers [dict get $modules snf_part pin_nets $victim Q]
  out "damage: output of $victim in snf_part left without a driver"
}

# Scan flops of both levels, each copy of the partition counted apart
set scan_flops [dict create]
foreach name {snf_top snf_part} {
  set count 0
  dict for {inst entry} [dict get $modules $name instances] {
    if {[dict exists [lindex $entry 1] SCD]} {
      incr count
    }
  }
  dict set scan_flops $name $count
}
set expected_flops [expr {[dict get $scan_flops snf_top] + [llength $copies] * [dict get $scan_flops snf_part]}]

section "Scan chains"
out "Each chain is traced from scan_out back to scan_in in the final netlists."
out ""
set widths {6 9 8 8 8 8 30}
row $widths {chain owner flops latches buffers scan_in result}
rule $widths
set lengths {}
set chained [dict create]
set chain_faults 0
for {set bit 0} {$bit < 20} {incr bit} {
  lassign [trace_chain $modules $bit] start problem flops latches buffers members
  set owner [expr {$bit < 4 ? "snf_top" : [lindex $copies [expr {($bit - 4) / 4}]]}]
  set result ok
  if {$start eq "broken"} {
    set result $problem
    set start -
  } elseif {$start != $bit} {
    set result "ends at scan_in\[$start\]"
  }
  foreach member $members {
    set level [expr {[regexp {^(u_part\d)/} $member -> copy] ? $copy : "snf_top"}]
    if {$level ne $owner} {
      set result "holds $member"
    }
    if {[dict exists $chained $member]} {
      set result "$member is on two chains"
    }
    dict set chained $member $bit
  }
  if {$result ne "ok"} {
    incr chain_faults
  }
  lappend lengths $flops
  row $widths [list $bit $owner $flops $latches $buffers $start $result]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set ratio [expr {$shortest > 0 ? double($longest) / $shortest : 0.0}]
set off_chain [expr {$expected_flops - [dict size $chained]}]
out ""
out [format "longest %d, shortest %d, ratio %.3f (limit 1.10); %d scan flops, %d on no chain" \
  $longest $shortest $ratio $expected_flops $off_chain]

# ---------------------------------------------------------------- verdicts
section "Verdicts"
verdict level_figures.utilization $utilization_ok [format "%.2f%% of the top core, %d macros, %d copies" \
  [expr {100 * $utilization}] $macro_count $copy_count]
verdict level_figures.port_clock [expr {$beyond == 0 && $judged > 0}] \
  [expr {[llength $sessions] ? "$beyond of $judged port and boundary registers beyond the limit in [join $sessions {, }]"
    : "not judged, no flat session listed"}]
verdict level_figures.chains [expr {$chain_faults == 0 && $off_chain == 0}] \
  "$chain_faults chains broken or misrouted, $off_chain flops on no chain"
verdict level_figures.chain_ratio [expr {$ratio > 0 && $ratio <= 1.10}] [format "longest/shortest %.3f" $ratio]
finish_checks "level figures"
