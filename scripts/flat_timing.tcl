# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

source scripts/verdicts.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set scope   [setting SCOPE flat]
set stage   [setting STAGE 6_final]
set levels  [setting LEVELS build]
set views   [setting VIEWS $levels/snf_part/views]
set out_dir [setting OUT_DIR build/checks/flat_timing]
set damage  [setting CHECK_DAMAGE ""]
set copies  {u_part0 u_part1 u_part2 u_part3}

# ---------------------------------------------------------------- summary of sessions
proc read_figures {path} {
  set figures [dict create]
  set stream [open [require_file $path]]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $stream
  return $figures
}

if {$scope eq "summary"} {
  read_open_items flat_timing
  open_report $out_dir/summary.rpt
  set sessions {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      lappend sessions ${mode}_$corner
    }
  }

  section "Sessions"
  set widths {6 12 10 12 10 9 9 30}
  row $widths {scope session setup_ns tns_ns hold_ns setup_ep hold_ep result}
  rule $widths
  set results [dict create]
  foreach scope_name {flat view} {
    foreach session $sessions {
      set path $out_dir/${scope_name}_$session.tsv
      set figures [expr {[file exists $path] ? [read_figures $path] : ""}]
      if {$figures eq "" || ![dict exists $figures checks]} {
        dict set results $scope_name,$session ""
        row $widths [list $scope_name $session - - - - - "did not finish"]
        continue
      }
      dict set results $scope_name,$session $figures
      row $widths [list $scope_name $session {*}[dict get $figures setup] {*}[dict get $figures hold] \
        {*}[dict get $figures failures] "[dict get $figures checks] failed checks"]
    }
  }

  section "Boundary slack, flat against the top's own timing"
  out "The top's own timing reads the partition as its Liberty view. A positive"
  out "difference means that the flat run has more slack than the view promised."
  out ""
  set widths {12 8 10 9 9 8 9 9 8}
  row $widths {session copy pins flat_setup view_setup diff flat_hold view_hold diff}
  rule $widths
  foreach session $sessions {
    set flat [dict get $results flat,$session]
    set view [dict get $results view,$session]
    if {$flat eq "" || $view eq ""} {
      continue
    }
    dict for {key values} $flat {
      if {![string match boundary.* $key] || ![dict exists $view $key]} {
        continue
      }
      lassign [split $key .] - copy group
      lassign $values flat_setup flat_hold
      lassign [dict get $view $key] view_setup view_hold
      set cells {}
      foreach {a b} [list $flat_setup $view_setup $flat_hold $view_hold] {
        lappend cells $a $b [expr {[string is double -strict $a] && [string is double -strict $b]
          ? [format %.3f [expr {$a - $b}]] : "-"}]
      }
      lassign $cells fs vs ds fh vh dh
      row $widths [list $session $copy $group $fs $vs $ds $fh $vh $dh]
    }
  }

  section "Verdicts"
  set stages {}
  foreach session $sessions {
    foreach scope_name {flat view} {
      set figures [dict get $results $scope_name,$session]
      if {$figures ne ""} {
        lappend stages [dict get $figures stage]
      }
    }
  }
  verdict flat_timing.stage [expr {[llength [lsort -unique $stages]] == 1}] \
    "sessions read [join [lsort -unique $stages] {; }]"
  # The top's own timing is signed off elsewhere, so its sessions here are
  # held only to their inputs, which must read cleanly.
  foreach session $sessions {
    foreach scope_name {flat view} {
      set figures [dict get $results $scope_name,$session]
      set key flat_timing.$scope_name.$session
      if {$figures eq ""} {
        verdict $key 0 "no figures, the session did not finish"
      } elseif {$scope_name eq "flat"} {
        set failed [lindex [dict get $figures checks] 0]
        verdict $key [expr {$failed == 0}] "$failed failed checks, see ${scope_name}_$session.rpt"
      } else {
        set failed [lindex [dict get $figures input_checks] 0]
        verdict $key [expr {$failed == 0}] "$failed failed input checks, see ${scope_name}_$session.rpt"
      }
    }
  }
  finish_checks "flat timing summary"
  exit 0
}

# ---------------------------------------------------------------- session inputs
set mode   [setting MODE func]
set corner [setting CORNER slow]
set session ${scope}_${mode}_$corner
set sdc_files [dict get {
  func  {sdc/snf_top_func.sdc sdc/snf_top_func_case.sdc sdc/snf_top_clear.sdc}
  shift {sdc/snf_top_shift.sdc sdc/snf_top_scan.sdc}
} $mode]
set suffixes [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $suffixes cell_suffix sram_suffix

read_open_items flat_timing
file mkdir $out_dir
foreach suffix {.rpt .tsv _paths.rpt _latency.tsv _damage.sdc} {
  file delete $out_dir/$session$suffix
}
open_report $out_dir/$session.rpt
set path_report $out_dir/${session}_paths.rpt

# Kit views and level files
set srams {}
foreach level {snf_part snf_top} {
  source flow/$level/setup.tcl
  lappend srams {*}$sram_masters
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master $srams {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
set netlists [list $levels/snf_top/$stage.v]
set parasitics [list {} $levels/snf_top/${stage}_$corner.spef]
if {$scope eq "flat"} {
  set netlists [linsert $netlists 0 $levels/snf_part/$stage.v]
  foreach copy $copies {
    lappend parasitics $copy $levels/snf_part/${stage}_$corner.spef
  }
} else {
  lappend libraries $views/snf_part_$corner.lib
}

section "Inputs ($scope, mode $mode, corner $corner, stage $stage)"
foreach path [concat $libraries $netlists [dict values $parasitics] $sdc_files] {
  require_file $path
}
foreach path [concat $netlists [dict values $parasitics] $sdc_files] {
  out [format "%-56s %12d bytes" $path [file size $path]]
}

# ---------------------------------------------------------------- link
foreach path $libraries {
  read_liberty $path
}
foreach path $netlists {
  read_verilog $path
}
with_output_to_variable link_messages { link_design snf_top }
puts -nonewline $link_messages

# Cells without a library cell
set leaf_count 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaf_count
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
$iterator finish
set missing_copies {}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {![llength $cell] || [get_property $cell ref_name] ne "snf_part"} {
    lappend missing_copies $copy
  }
}

section "Checks"
verdict flat_timing.$session.link [expr {![llength $unlinked] && ![llength $missing_copies]
    && ![regexp -nocase {black box|not found} $link_messages]}] \
  "$leaf_count leaf cells, [llength $unlinked] without a library cell[expr {[llength $unlinked]
    ? " ([join [lrange $unlinked 0 2] ", "])" : ""}], snf_part copies missing: [llength $missing_copies]"

# ---------------------------------------------------------------- parasitics
dict for {path file} $parasitics {
  if {$damage eq "spef" && $path eq "u_part3"} {
    out "damage: parasitics of u_part3 not read"
    continue
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Only loaded drivers count, since a driver without a load has no
# parasitics. A name that can't be looked up counts as unannotated.
proc is_loaded {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
      return 1
    }
    set pins [list [sta::get_port_pin [lindex $ports 0]]]
  }
  set iterator [[lindex $pins 0] connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {([$pin is_leaf] && [$pin is_load]) || ([$pin is_top_level_port] && [$pin is_load])} {
      set loaded 1
      break
    }
  }
  $iterator finish
  return $loaded
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {[is_loaded $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  error "report_parasitic_annotation gave no count"
}
verdict flat_timing.$session.parasitics [expr {![llength $unannotated]}] \
  "[llength $unannotated] loaded drivers without full parasitics[expr {[llength $unannotated]
    ? " ([join [lrange $unannotated 0 2] ", "])" : ""}], $unloaded unloaded drivers left out"

# ---------------------------------------------------------------- constraints
# Constraint on a missing register
if {$damage eq "sdc"} {
  set bad_sdc $out_dir/${session}_damage.sdc
  set stream [open $bad_sdc w]
  puts $stream "set_false_path -to \[get_pins u_part0/no_such_register/D\]"
  close $stream
  lappend sdc_files $bad_sdc
}

set ::clock_tree_built 1
set unmatched {}
foreach file $sdc_files {
  with_output_to_variable sdc_messages [list read_sdc $file]
  puts -nonewline $sdc_messages
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
      lappend unmatched "$file: [string trim $line]"
    }
  }
}
set_propagated_clock [all_clocks]
if {$damage eq "clear"} {
  sta::set_preset_clr_arcs_enabled 0
  out "damage: clear arcs disabled after the constraints were read"
}
verdict flat_timing.$session.constraints [expr {![llength $unmatched]}] \
  "[llength $sdc_files] files, [llength $unmatched] warnings of objects not found[expr {[llength $unmatched]
    ? " ([lindex $unmatched 0])" : ""}]"

with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
puts -nonewline $setup_messages
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> unconstrained
verdict flat_timing.$session.constrained [expr {$unconstrained == 0}] \
  "$unconstrained unconstrained endpoints"

set input_failures $verdict_failures

# Damaged runs end here
if {$damage ne "" && $damage ne "clear"} {
  finish_checks "flat timing $session"
  exit 0
}

# ---------------------------------------------------------------- slack
# A path object lives only until the next search, so each worst path is
# turned into its slack and end names at once.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc path_slack {path} {
  return [expr {$path eq "" ? "none" : [lindex $path 0]}]
}

proc path_ends {path} {
  return [expr {$path eq "" ? "-" : "[lindex $path 1] -> [lindex $path 2]"}]
}

proc failing_endpoints {delay} {
  return [llength [find_timing_paths -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
}

# Worst paths and failing endpoints
set setup_path [worst_path -path_delay max]
set hold_path [worst_path -path_delay min]
set setup_slack [path_slack $setup_path]
set hold_slack [path_slack $hold_path]
set tns [format %.3f [total_negative_slack -max]]
set setup_failing [failing_endpoints max]
set hold_failing [failing_endpoints min]
set figures [open $out_dir/$session.tsv w]
puts $figures [list stage $stage $levels]
puts $figures "setup $setup_slack $tns"
puts $figures "hold $hold_slack"
puts $figures "failures $setup_failing $hold_failing"
puts $figures "input_checks $input_failures"

section "Worst paths"
set widths {6 10 10 10}
row $widths {check slack_ns tns_ns failing}
rule $widths
row $widths [list setup $setup_slack $tns $setup_failing]
row $widths [list hold $hold_slack - $hold_failing]
out ""
out "setup: [path_ends $setup_path]"
out "hold:  [path_ends $hold_path]"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $path_report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $path_report

# ---------------------------------------------------------------- partition boundary
# Pin groups of each copy
set boundary_groups {
  in       {in_valid in_data[*] in_flag[*]}
  cfg      {cfg_*}
  grant    {blk_grant}
  reset    {rst_n}
  scan_in  {scan_in[*]}
  blk      {blk_valid blk_last blk_data[*]}
  stat     {stat_*}
  scan_out {scan_out[*]}
}

section "Partition boundary paths"
set widths {8 9 9 9 60}
row $widths {copy pins setup_ns hold_ns worst_setup_path}
rule $widths
set boundary_failing 0
foreach copy $copies {
  foreach {group patterns} $boundary_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $copy/$pattern]
    }
    if {![llength $pins]} {
      error "no pins $copy/$patterns"
    }
    set setup [worst_path -through $pins -path_delay max]
    set hold [worst_path -through $pins -path_delay min]
    set slacks [list [path_slack $setup] [path_slack $hold]]
    puts $figures "boundary.$copy.$group $slacks"
    row $widths [list $copy $group {*}$slacks [path_ends $setup]]
    if {[lsearch -glob $slacks -*] >= 0} {
      incr boundary_failing
    }
    if {$setup ne ""} {
      puts $figures "boundary_setup_path.$copy.$group [list [path_ends $setup]]"
      report_checks -through $pins -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $path_report
    }
    if {$hold ne ""} {
      report_checks -through $pins -path_delay min -format full_clock_expanded -digits 3 >> $path_report
    }
  }
}

# ---------------------------------------------------------------- SRAM reads
# Reads from each macro's clock pins
section "SRAM read paths"
set widths {52 9 9 50}
row $widths {macro setup_ns hold_ns capture}
rule $widths
set sram_failing 0
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set name [get_full_name $macro]
  set setup [worst_path -from $macro -path_delay max]
  set hold [worst_path -from $macro -path_delay min]
  set slacks [list [path_slack $setup] [path_slack $hold]]
  set capture [expr {$setup eq "" ? "none" : [lindex $setup 2]}]
  row $widths [list $name {*}$slacks $capture]
  puts $figures "sram.[string map {" " _} $name] $slacks"
  if {"none" in $slacks || [lsearch -glob $slacks -*] >= 0} {
    incr sram_failing
  }
  if {$setup ne ""} {
    report_checks -from $macro -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $path_report
  }
}
set expected_macros [expr {$scope eq "flat" ? 18 : 2}]

# ---------------------------------------------------------------- reset clear paths
# Paths through the clear arcs of each domain's reset pins, by class of
# endpoint. Every class must be reached, so that a run with the arcs off,
# or with a class renamed, fails here.
set clear_failing 0
set clear_missing 0
if {$mode eq "func"} {
  section "Reset clear paths"
  set core_cleared [clear_pins core_clk]
  set axi_cleared [clear_pins axi_clk]
  set status_registers [get_cells -hierarchical -filter "full_name =~ *misc_word*"]
  set clear_classes [list \
    core_to_out_valid    $core_cleared [get_ports out_valid] \
    core_to_status_reads $core_cleared [get_pins -of_objects $status_registers -filter "lib_pin_name == D"] \
    axi_to_axi_ports     $axi_cleared  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_rdata[*]}] \
    axi_to_core_snaps    $axi_cleared  [all_registers -clock core_clk -data_pins]]
  set widths {22 9 9 70}
  row $widths {class setup_ns hold_ns worst_setup_path}
  rule $widths
  foreach {class through ends} $clear_classes {
    if {![llength $through] || ![llength $ends]} {
      error "clear class $class has no pins"
    }
    set setup [worst_path -through $through -to $ends -path_delay max]
    set hold [worst_path -through $through -to $ends -path_delay min]
    set slacks [list [path_slack $setup] [path_slack $hold]]
    row $widths [list $class {*}$slacks [path_ends $setup]]
    puts $figures "clear.$class $slacks"
    if {"none" in $slacks} {
      incr clear_missing
    } elseif {[lsearch -glob $slacks -*] >= 0} {
      incr clear_failing
    }
    if {$setup ne ""} {
      report_checks -through $through -to $ends -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $path_report
    }
  }
  verdict flat_timing.$session.clear [expr {$clear_failing == 0 && $clear_missing == 0}] \
    "$clear_failing of [expr {[llength $clear_classes] / 3}] clear-path classes with negative slack, $clear_missing with no path"
}
if {$damage eq "clear"} {
  finish_checks "flat timing $session"
  exit 0
}

section "Verdicts on slack"
verdict flat_timing.$session.setup [expr {$setup_slack ne "none" && $setup_slack >= 0}] \
  "worst $setup_slack ns, TNS $tns ns, $setup_failing failing endpoints"
verdict flat_timing.$session.hold [expr {$hold_slack ne "none" && $hold_slack >= 0}] \
  "worst $hold_slack ns, $hold_failing failing endpoints"
verdict flat_timing.$session.boundary [expr {$boundary_failing == 0}] \
  "$boundary_failing of [expr {[llength $copies] * [llength $boundary_groups] / 2}] pin groups with negative slack"
verdict flat_timing.$session.sram_read [expr {$sram_failing == 0 && [llength $macros] == $expected_macros}] \
  "$sram_failing of [llength $macros] macros with negative or no slack ($expected_macros expected)"

# ---------------------------------------------------------------- port register latency
# ---------------------------------------------------------------- partition clock pins
# The top's tree as the views see it, at each copy's clock pin
if {$scope eq "view"} {
  section "Clock arrival at the partition clock pins"
  set widths {18 10 10}
  row $widths {pin early_ns late_ns}
  rule $widths
  foreach copy $copies {
    set pin [get_pins $copy/core_clk]
    set arrivals [list [format %.3f [get_property $pin arrival_min_rise]] \
      [format %.3f [get_property $pin arrival_max_rise]]]
    row $widths [list $copy/core_clk {*}$arrivals]
    puts $figures "clock_pin.$copy $arrivals"
  }
}

# Macro clock pins are left out of the registers, as in the sign-off's own
# mean clock arrival.
if {$scope eq "flat"} {
  set register_of [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $inst ref_name]]} {
      continue
    }
    dict set register_of [get_full_name $inst] $pin
  }

  proc register_clock_pin {pin} {
    set inst [get_full_name [get_cells -of_objects $pin]]
    return [expr {[dict exists $::register_of $inst] ? [dict get $::register_of $inst] : ""}]
  }

  proc level_of {name} {
    return [expr {[regexp {^(u_part\d)/} $name -> copy] ? $copy : "top"}]
  }

  set roles [dict create]
  proc collect {role paths side} {
    foreach path $paths {
      set pin [register_clock_pin [get_property $path $side]]
      if {$pin ne ""} {
        dict set ::roles [get_full_name $pin] [list $pin $role]
      }
    }
  }

  # Port and boundary registers
  set clock_ports [get_ports {core_clk axi_clk}]
  set held_ports [get_ports {rst_n axi_rst_n scan_en scan_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $held_ports} {
      lappend inputs $port
    }
  }
  set many {-group_path_count 1000000 -endpoint_path_count 1 -path_delay max}
  collect port_in [find_timing_paths -from $inputs {*}$many] endpoint
  collect port_out [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint -path_delay max] startpoint
  foreach copy $copies {
    foreach {group patterns direction} {
      in  {in_valid in_data[*] in_flag[*] cfg_* blk_grant} in
      out {blk_valid blk_last blk_data[*] stat_*}          out
    } {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $copy/$pattern]
      }
      set paths [find_timing_paths -through $pins -group_path_count 1000000 \
        -endpoint_path_count 8 -unique_paths_to_endpoint -path_delay max]
      collect boundary_$direction $paths startpoint
      collect boundary_$direction $paths endpoint
    }
  }

  # Arrivals and means by clock and level
  set latency [open $out_dir/${session}_latency.tsv w]
  puts $latency [list stage $stage $levels]
  foreach clock [all_clocks] {
    puts $latency "period [get_name $clock] [get_property $clock period]"
  }
  set sums [dict create]
  dict for {name pin} $register_of {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set middle [expr {($early + $late) / 2.0}]
    foreach level [list all [level_of $name]] {
      dict set sums $clock $level [list \
        [expr {[dict exists $sums $clock $level] ? [lindex [dict get $sums $clock $level] 0] + 1 : 1}] \
        [expr {[dict exists $sums $clock $level] ? [lindex [dict get $sums $clock $level] 1] + $middle : $middle}]]
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $roles $pin_name]} {
      set role [lindex [dict get $roles $pin_name] 1]
      puts $latency [list register $clock [level_of $name] $role \
        [format %.4f $early] [format %.4f $late] $name]
    }
  }
  dict for {clock levels} $sums {
    dict for {level sum} $levels {
      lassign $sum count total
      puts $latency [list mean $clock $level $count [format %.4f [expr {$total / $count}]]]
    }
  }
  close $latency
  out ""
  out "[dict size $roles] port and boundary registers written to ${session}_latency.tsv"
}

puts $figures "checks $verdict_failures"
close $figures
finish_checks "flat timing $session"
