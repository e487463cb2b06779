# ============================================================================
# scan.tcl : scan chains stitched by placed location
# ============================================================================

# Chains follow a serpentine over bands of the core, so that each chain
# covers one region and its shift wires stay short. Where a chain passes
# from one clock port's tree to another, a lockup latch on the earlier
# clock holds the data for half a cycle. Its reset is tied off, so that it
# never clears in the middle of a shift.
set scan_band_height 30.24
set lockup_master    sg13g2_dllrq_1

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port behind a register, found through clock gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc data_output {inst} {
  return [[$inst findITerm Q] getNet]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Ties left without a load once their pins are taken over by the chains
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    } elseif {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc stitch_scan_chains {chain_count {synchronizer_pattern *rstsync*}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::scan_band_height * $dbu)}]

  # Order by clock port, then by band of rows, then serpentine along each
  # band. Tcl's sort is stable, so the last sort applied is the first key.
  set keyed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [clock_root $inst] $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 4]
  }
  set total [llength $ordered]
  if {$total < $chain_count} {
    utl::error FLW 50 "$total scan flops for $chain_count chains"
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set lockups 0
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $ordered $start [expr {$stop - 1}]]
    set start $stop

    # A chain never ends on a synchronizer's first stage
    set last [lindex $members end]
    if {[string match $synchronizer_pattern [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [clock_root $previous] ne [clock_root $inst]} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set latch_net [odb::dbNet_create $block ${name}_q]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
        $tie setLocation {*}[$previous getLocation]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${name}_high]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr lockups
      }
      connect_pin $inst SCD $previous_net
      connect_pin $inst SCE $scan_enable
      set previous_net [data_output $inst]
      set previous $inst
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    lappend lengths [llength $members]
  }

  set ties [remove_idle_ties]
  utl::info FLW 51 "scan chains $lengths, $lockups lockup latches, $ties idle ties removed"
  return $lengths
}
