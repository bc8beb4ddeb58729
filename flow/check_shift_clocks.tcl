set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SHIFT_DEF)
source $::env(FLOW_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement

# SHIFT ANALYSIS
# The flow's own analysis, as hold repair in shift reads it. SHIFT_PLAIN leaves out the move of the case
# analysis from scan_en, as a bad input.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/shift.sdc
if {![info exists ::env(SHIFT_PLAIN)]} {
  source $::env(FLOW_ROOT)/flow/shift_gates.tcl
}
set_propagated_clock [all_clocks]

source $::env(FLOW_ROOT)/flow/shift_clocks.tcl
set unclocked [::unclocked_in_shift]
set total [expr {[llength [all_registers -clock_pins]]}]
puts "shift-clocks: [llength $unclocked] register and SRAM clock pins unclocked in shift, of about $total"
foreach pin [lrange $unclocked 0 9] {
  puts "shift-clocks:   $pin"
}
if {[llength $unclocked] > 0} {
  puts "shift-clocks: fail"
  exit 1
}
puts "shift-clocks: pass"
