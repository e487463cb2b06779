# ============================================================================
# clear_pins.tcl : reset pins and clocked endpoints for the clear-arc SDCs
# ============================================================================

proc clear_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
  }
  return $pins
}

# Registers, clock-gate enables and macro inputs of one clock, leaving out
# the reset pins, whose recovery and removal checks stay timed. Hardened
# partitions are macros in the top's own timing and hierarchy in flat
# timing, where their registers count among the top's.
proc clocked_endpoints {clock} {
  set pins [get_pins [all_registers -clock $clock -data_pins] -filter "lib_pin_name != RESET_B"]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  foreach cell [get_cells -quiet -filter "ref_name == snf_part"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  return $pins
}
