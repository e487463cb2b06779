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
