# ============================================================================
# extract.tcl : parasitic extraction by corner
# ============================================================================

# The kit's reference rules are nominal. Sign-off scales their capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, so every flow
# extraction does the same, through the SPEF's capacitance unit.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spefs {prefix corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef ${prefix}_nominal.spef
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set input [open ${prefix}_nominal.spef]
    set output [open ${prefix}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {!$found && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$found} {
      utl::error FLW 70 "no *C_UNIT 1 PF line in ${prefix}_nominal.spef"
    }
  }
  file delete ${prefix}_nominal.spef
}
