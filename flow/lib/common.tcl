# ============================================================================
# common.tcl : kit views, constraints and padding for every stage
# ============================================================================

set block_name $::env(BLOCK)
set build      $::env(BUILD_DIR)
set build_root [file dirname $build]
set reports    $build/reports
file mkdir $reports
source flow/$block_name/setup.tcl

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit paths
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $kit/sg13g2_stdcell
set sram_dir  $kit/sg13g2_sram

# Liberty file suffix of each corner, standard cells and SRAMs
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# ---------------------------------------------------------------- views
# Hardened blocks bring their own LEF and one Liberty file per corner.
proc read_physical_views {} {
  read_lef $::cell_dir/lef/sg13g2_tech.lef
  read_lef $::cell_dir/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  foreach name $::hardened_blocks {
    read_lef $::build_root/$name/views/$name.lef
  }
}

proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cell_suffix sram_suffix
    set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_arg $::cell_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $::sram_masters {
      read_liberty {*}$corner_arg $::sram_dir/lib/${master}_$sram_suffix.lib
    }
    foreach name $::hardened_blocks {
      read_liberty {*}$corner_arg $::build_root/$name/views/${name}_$corner.lib
    }
  }
}

# ---------------------------------------------------------------- constraints
# A constraint that matches nothing stops the run, so that a renamed port or
# register can't leave a path untimed.
proc read_constraints {files} {
  foreach file $files {
    tee -quiet -variable ::sdc_messages [list read_sdc $file]
    puts -nonewline $::sdc_messages
    if {[regexp {(STA-\d+)\] (.* not found\.|no valid objects [^\n]*)} $::sdc_messages match id text]} {
      utl::error FLW 1 "$file: $text ($id)"
    }
  }
}

# An endpoint that no clock or port budget reaches stops the run.
proc check_constrained {} {
  tee -quiet -variable ::setup_messages { check_setup -verbose -unconstrained_endpoints }
  puts -nonewline $::setup_messages
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $::setup_messages match count]} {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
}

# A port budget counts from the register nearest the mean clock arrival,
# and that register is chosen when the constraints are read. A stage that
# has a clock tree therefore reads them only once the parasitics are in
# (constraints 0 here, then read_constraints): read on a database without
# parasitics, the choice fell on a register 0.14 ns after the routed mean
# at the fast corner, and the ECO judged the ADC inputs' hold 0.1 ns better
# than sign-off did (run clean_1_1).
proc load_stage {odb corners {constraints 1}} {
  read_physical_views
  read_timing_views $corners
  read_db $odb
  set_dont_use $::flow_dont_use
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$constraints} {
    read_constraints $::flow_sdc
  }
}

# ---------------------------------------------------------------- macro queries
proc macro_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 30 "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro y origins sit on the 1.68 um period of the reserved tracks, so the
# Metal5 straps of every macro grid fall between reserved tracks.
proc on_track_period {y} {
  return [expr {floor($y / 1.68 + 1e-6) * 1.68}]
}

# ---------------------------------------------------------------- padding
# One empty site on each side of flops, latches, clock gates, muxes and
# cells with four or more inputs. Sequential cells are found by their
# setup arcs, the rest by their input count and name.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set name [$master getName]
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      set sequential 0
      if {$lib_cell ne ""} {
        foreach arc_set [$lib_cell timing_arc_sets] {
          if {[$arc_set role] eq "setup"} {
            set sequential 1
            break
          }
        }
      }
      if {$sequential || $inputs >= 4 || [string match *mux* $name]} {
        lappend masters $name
      }
    }
  }
  return [lsort $masters]
}

proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  return $masters
}

# ---------------------------------------------------------------- fences
# Cells that repair or tie insertion places inside a fence belong to no
# group, so the placers would push them out and shuffle the fence's cells to
# make room. Each such cell joins the group of the fence that it lies in.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lindex [$region getGroups] 0]]
    }
  }
  # Port buffers stand on the pins, outside the core, so positions are
  # clamped to the core first.
  set core [$block getCoreArea]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - 1))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 1))}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 35 "$joined cells joined the fence they lie in"
}

# ---------------------------------------------------------------- electrical repair
# The flow's mode holds scan_en and scan_mode at 0, and repair skips
# constant nets, but sign-off checks slew and load on every net. Both are
# freed while repair_design runs (run snf_top_band: 25 ns edges on
# scan_mode).
proc repair_electrical {{slew_margin 0} {cap_margin 0}} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  if {$slew_margin > 0 || $cap_margin > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  } else {
    repair_design
  }
  set_case_analysis 0 $controls
}

# ---------------------------------------------------------------- edge diodes
# A block's abstract (an SRAM's LEF, or the partition's at the top) holds no
# figures for the metal and the gates inside it, so check_antennas passes
# nets that break the antenna rule in the GDS, where the block's own wire
# counts too: an SRAM's wire alone takes up to 41% of the limit at its
# inputs. The level's own input ports are such pins for the level above.
# Before global routing an antenna diode is placed beside each signal
# input of a block, beside each cell input that a block's output drives,
# and beside each cell input that an input port drives, so that the
# protection does not depend on where a route runs. Two kinds of pin are
# left out. Clock pins, whose nets run on the clock layers from a buffer at
# the pin. Inputs held by a tie cell, because the tie is the net's driver
# and stands 5 um from its one load (see floorplan.tcl), joined to it on
# the lowest layers. The diodes are named edge_diode_N and legalized by the
# caller. Returns the diode count.
proc place_edge_diodes {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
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
        || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![$sink isClocked]
          && ![[[$sink getInst] getMaster] isBlock]} {
        lappend pins $sink
      }
    }
  }

  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master edge_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
  }
  return $index
}

# ---------------------------------------------------------------- reports
# Worst paths of the structures named in the plan: reads out of the SRAMs,
# ports and the registers of named units.
proc named_cells {patterns} {
  set cells {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $cell
        break
      }
    }
  }
  return $cells
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_named_paths {file} {
  set out [open $file w]
  close $out
  foreach {label kind pattern} $::path_reports {
    switch $kind {
      macro_read { set selection [list -from [named_cells $pattern]] }
      from_port  { set selection [list -from [get_ports $pattern]] }
      to_port    { set selection [list -to [get_ports $pattern]] }
      registers  { set selection [list -to [data_pins [named_cells $pattern]]] }
    }
    set path [lindex [find_timing_paths {*}$selection -path_delay max -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    utl::info FLW 42 "$label: worst slack $slack ns"
    set out [open $file a]
    puts $out "# $label: worst slack $slack ns"
    close $out
    report_checks {*}$selection -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $file
  }
}

proc report_stage_timing {stage} {
  set file $::reports/${stage}_timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  utl::info FLW 41 [format "%s: WNS %.3f ns, TNS %.2f ns" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Worst hold slack over the loaded corners, and the number of hold misses
proc report_stage_hold {stage} {
  set file $::reports/${stage}_hold.rpt
  report_worst_slack -min > $file
  report_tns -min >> $file
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $file
  set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]
  utl::info FLW 43 [format "%s: worst hold %.3f ns, %d hold misses" $stage \
    [sta::worst_slack -min] $misses]
}
