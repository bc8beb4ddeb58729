# UNCLOCKED REGISTERS IN SHIFT
# Clock pins of registers and SRAMs at which no clock edge arrives in the loaded analysis. A pin can still name
# its clock while the timer passes no edge through a gate, so the arrival decides.
proc ::unclocked_in_shift {} {
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "name =~ *clk"] {
    lappend pins $pin
  }
  set unclocked {}
  foreach pin [lsort -unique $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
