# ============================================================================
# abstract.tcl : partition LEF and one Liberty view per session
# ============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
set source $::env(VIEWS_FROM)
read_physical_views
read_timing_views [list $corner]
read_db $build/$source.odb

# The views SDC sets no driving cell on the clock port, so that the top's
# own driver is not counted into every arc a second time.
read_constraints [list sdc/${design}_func_case.sdc sdc/${design}_views.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[file exists $build/${source}_$corner.spef]} {
  read_spef $build/${source}_$corner.spef
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- input transition
# Largest transition at a partition input pin, ns. At 1.112 ns the reset
# path lost 0.62 ns against a top driver of the partition budget's own
# strength, so that 0.5 ns bounds the loss at about a quarter of a
# nanosecond, and the top's placement repair reached it with 564 buffers
# (trial on the placed top of run clean_1_6).
set view_input_transition 0.5

# Writes the limit into the pin group of each input port of the design,
# and stops the run unless each has exactly one. The supply pins, which
# the view also lists as inputs, get none.
proc apply_input_transition {lib limit} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count 0
  foreach port [all_inputs] {
    set name [regsub -all {[][\\.]} [get_full_name $port] {\\&}]
    set found [regsub "(\\n(\\s*)pin\\(\"$name\"\\) \\x7b\\n\\s*direction : input;)" $text \
      "\\1\n\\2  max_transition : $limit;" text]
    if {$found != 1} {
      utl::error FLW 72 "$lib: no input pin group for port [get_full_name $port]"
    }
    incr count
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  return $count
}

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The views are characterized with an ideal edge at every input pin, and
# their checks are single values. The top drove the partitions' pins with
# edges of up to 2.07 ns, which the views do not see: a reset recovery
# path that the views passed by 0.422 ns failed flat timing by 0.065 ns at
# 1.112 ns of slew on the partition's rst_n (run clean_1_6). Each input pin
# of the view therefore carries a transition limit, which bounds the error
# of the views' single values, makes the top's repair buffer these nets,
# and is checked at the top's sign-off with the view. The value is the
# Interface Specification's input transition of the partition (SNF
# Integration Notes, section 3.3).
set limited [apply_input_transition $views/${design}_$corner.lib $view_input_transition]
utl::info FLW 71 "$corner: transition limit of $view_input_transition ns on $limited input pins"
report_clock_latency > $views/${design}_${corner}_latency.rpt

# The Liberty clock tree paths count the SRAM pins too, so the registers'
# mean insertion delay is written apart for the top's tree.
sta::worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {[$paths has_next]} {
    set total [expr {$total + [[$paths next] arrival] * 1e9}]
    incr count
  }
  $paths finish
}
set out [open $views/${design}_$corner.insertion w]
puts $out [format %.3f [expr {$total / $count}]]
close $out
utl::info FLW 70 [format "%s: mean insertion delay of %d registers %.3f ns" $corner $count \
  [expr {$total / $count}]]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
