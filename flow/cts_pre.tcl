source [file join [file dirname [info script]] set_rc.tcl]

# SRAM CLOCK PINS
# The tree builder puts every SRAM on a macro tree of its own, clocked well ahead of the registers, which costs
# hold buffers at every SRAM input. The SRAM clock pins come off their nets here and go onto the register tree
# once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
