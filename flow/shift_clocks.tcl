# UNCLOCKED REGISTERS IN SHIFT
# Clock pins of registers and SRAMs that no clock reaches in the loaded shift analysis.
proc ::unclocked_in_shift {} {
  set unclocked {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1 && direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
