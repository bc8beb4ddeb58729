source [file join [file dirname [info script]] scan_swap.tcl]

# TEST ENABLES
# Synthesis ties the test enable of every functional clock gate low. It joins scan_en here with the scan flops,
# so that every gate is open while the chains shift. The gates of the two clock controllers keep SE low,
# because their enable alone must decide the capture pulses.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [::plain_name $inst]
  if {[string match u_core_occ/* $name] || [string match u_mac_occ/* $name]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne "NULL"} {
    lappend tie_nets [$old getName]
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}

# Tie cells that drove only test enables go, with their nets.
set removed 0
foreach net_name [lsort -unique $tie_nets] {
  set net [$block findNet $net_name]
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $joined test enables on scan_en, $removed tie cells removed"

# ENABLE MARGIN
# After the tree a gate is clocked one leaf stage ahead of its registers, so its enable loses that time. The
# clocks are ideal until then, so each gate's clock pin gets that latency, negative, for placement and repair.
set gate_pins {}
foreach inst [$block getInsts] {
  set name [::plain_name $inst]
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_*_occ/* $name]} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}
set_clock_latency -[expr {double($::env(FLOW_GATE_MARGIN))}] $gate_pins
puts "clock gates: [llength $gate_pins] gate clock pins $::env(FLOW_GATE_MARGIN) ps early for placement"
