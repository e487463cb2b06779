# ============================================================================
# misses.tcl : slew and capacitance misses on the extracted parasitics
# ============================================================================

# ---------------------------------------------------------------- electrical misses
# Pins over their slew or capacitance limit on the extracted parasitics,
# with the scan controls freed, as sign-off checks both modes. Each miss is
# a pair of kind and pin, the pin as an iterm of the database.
proc electrical_misses {} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 $controls
  set wanted [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> found]} {
      set kind $found
    } elseif {[regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name mterm]} {
      dict lappend wanted $inst_name [list $kind $mterm]
    }
  }
  set misses {}
  foreach iterm [slow_clock_sinks] {
    lappend misses [list clock_sink $iterm]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $wanted $name]} {
      continue
    }
    foreach entry [lsort -unique [dict get $wanted $name]] {
      lassign $entry kind mterm
      set iterm [$inst findITerm $mterm]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend misses [list $kind $iterm]
      }
    }
  }
  return $misses
}

# ---------------------------------------------------------------- clock sinks
# The tree builder can leave a register on an upper tree net, and a belt
# gateway then drives it over the detour round the belt's end: in run
# clean_1_10 spectra_a_rdata[30]_reg hung on a gateway net 500 um long,
# with a clock edge of 157 ps at typical against sign-off's limit of
# 150 ps, where every other register stayed under 64 ps. Register clock
# pins with an edge over clock_sink_slew at the slow corner, about 120 ps
# at typical, count as misses, and each gets a leaf buffer of its own.
set clock_sink_slew 0.14

proc slow_clock_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match *lgcp* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      if {[get_property $pin slew_max] > $::clock_sink_slew} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
