# ============================================================================
# ties.tcl : tie cells shared by nearby pins
# ============================================================================

# The floorplan gives every tied pin a tie cell of its own (repair_tie_fanout
# in floorplan.tcl), mostly the reset pins of flops without a reset, at
# 6.7 um2 a pin. share_ties joins the ties of each square of bin um within
# one fence, up to the kit's fanout limit of max_loads pins a tie, and
# removes the spare ties. It reads the cells' locations, so it runs once
# they are placed: at the top after global placement (eco.tcl), and at the
# partition on the routed block (late_eco.tcl). It returns the nets that
# gained pins.
set tie_max_loads 8
set tie_bin       20.0

proc share_ties {max_loads bin} {
  set block [ord::get_db_block]
  set step [expr {int($bin * [$block getDbUnitsPerMicron])}]
  set before 0
  set removed 0
  set joined {}
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    array unset bins
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set net [[lindex [$inst getITerms] [lsearch -exact [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] getNet]
      # A tie that drives a port (the scan outputs before stitching) keeps
      # its net, since destroying the net would take the port with it.
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      incr before
      set group [$inst getGroup]
      set fence [expr {$group eq "NULL" ? "-" : [$group getName]}]
      lassign [$inst getLocation] x y
      lappend bins($fence,[expr {$x / $step}],[expr {$y / $step}]) [list $inst $net]
    }
    foreach key [lsort [array names bins]] {
      set keeper_net {}
      set loads 0
      foreach pair $bins($key) {
        lassign $pair inst net
        set sinks {}
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            lappend sinks $iterm
          }
        }
        if {$keeper_net eq {} || $loads + [llength $sinks] > $max_loads} {
          set keeper_net $net
          set loads [llength $sinks]
          continue
        }
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $keeper_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr loads [llength $sinks]
        incr removed
        if {[lsearch -exact $joined $keeper_net] < 0} {
          lappend joined $keeper_net
        }
      }
    }
  }
  if {$before == 0} {
    utl::error FLW 131 "no tie cell found to share"
  }
  utl::info FLW 130 "ties shared: $removed of $before removed, up to $max_loads pins a tie in squares of $bin um"
  return $joined
}

