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

# SHIFT ANALYSIS
# The shift constraints as the sign-off reads them. SHIFT_PLAIN holds the scan_en port at 1 as well, as a bad
# input under which no edge passes a clock gate.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/shift.sdc
if {[info exists ::env(SHIFT_PLAIN)]} {
  set_case_analysis 1 [get_ports scan_en]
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
