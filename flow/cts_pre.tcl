source [file join [file dirname [info script]] set_rc.tcl]

# ENABLE MARGIN
# The placement's early latency on the gates' clock pins would hide the gated registers from the tree builder,
# which balances the branches behind each gate by their real delay.
if {[info exists ::env(FLOW_GATE_MARGIN)]} {
  set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
  unset_clock_latency $gate_pins
  puts "cts: early latency taken off [llength $gate_pins] clock gate pins"
}

# SRAM CLOCK PINS
# The tree builder puts every SRAM on a macro tree of its own, clocked well ahead of the registers, which costs
# hold buffers at every SRAM input. The SRAM clock pins come off their nets here and go onto the register tree
# once it is built.
set block [ord::get_db_block]

proc ::driven_by_gate {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[::driven_by_gate $iterm]} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"

# SRAM CLOCK GATES
# Where a clock gate drives the SRAM clock pin, the gate moves to the pin and its clock input comes off the tree.
# Once the tree is built it is fed like a register gate, so that the SRAM is clocked with the gated registers
# around it, and the gate drives the pin alone.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      set gate_clock [$gate findITerm CLK]
      lappend ::sram_clock_gates [list $gate_clock [[$gate_clock getNet] getName]]
      $gate_clock disconnect
    }
  }
}
if {[llength $::sram_clock_gates] > 0} {
  puts "cts: [llength $::sram_clock_gates] SRAM clock gates moved to their pins and taken off for the tree"
}
