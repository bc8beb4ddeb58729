# Usage: tclsh tests/cases/handoff_map_ready_budget_dropped.tcl SDC OUTPUT
# Drops the output delays of map_ready from a hand-off SDC, which leaves the MAP link's ready unconstrained.

lassign $argv sdc output
set handle [open $sdc r]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_output_delay .*\[get_ports \{map_ready\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts stderr "no output delay of map_ready in $sdc"
  exit 1
}

set handle [open $output w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "dropped $dropped output delays of map_ready"
