# Usage: tclsh tests/cases/chains_mac_flop_in_hclk_chain.tcl NETLIST OUTPUT
# Moves the first flop of chain 9 (mac_clk) to the head of chain 10 (hclk) and closes the gap it leaves.

lassign $argv netlist output
set handle [open $netlist r]
set statements [split [read $handle] ";"]
close $handle

# SCAN FLOPS
# Port buffers, repair inverters and hold buffers may stand between a scan input and the head of its chain.
set index 0
foreach statement $statements {
  if {[regexp {^\s*(BUF|HB|INV|CKINV)\S+\s+\S+\s*\(} $statement] && [regexp {\.A\(([^()]*)\)} $statement -> a] \
    && [regexp {\.Y\(([^()]*)\)} $statement -> y]} {
    set buffered([string trim $a]) [string trim $y]
  }
  if {[regexp {^\s*SDFH\S+\s+(\S+)\s*\(} $statement -> name]} {
    regexp {\.SI\(([^()]*)\)} $statement -> si
    set si [string trim $si]
    regexp {\.QN\(([^()]*)\)} $statement -> qn
    set position($name) $index
    set scan_input($name) $si
    set by_input($si) $name
    set flop_output($name) $qn
  }
  incr index
}

foreach {label port} {moved "scan_in\[9\]" head "scan_in\[10\]"} {
  set net $port
  while {![info exists by_input($net)] && [info exists buffered($net)]} {
    set net $buffered($net)
  }
  if {![info exists by_input($net)]} {
    puts stderr "no scan flop takes $port from the port or through buffers"
    exit 1
  }
  set $label $by_input($net)
  set chain_input($label) $net
}
set net $flop_output($moved)
while {![info exists by_input($net)] && [info exists buffered($net)]} {
  set net $buffered($net)
}
if {![info exists by_input($net)]} {
  puts stderr "the flop after $moved is not on its QN net or behind buffers on it"
  exit 1
}
set follower $by_input($net)

# SPLICE
proc set_scan_input {name net} {
  global statements position
  set statement [lindex $statements $position($name)]
  regsub {\.SI\([^()]*\)} $statement ".SI($net)" statement
  lset statements $position($name) $statement
}
set_scan_input $follower $chain_input(moved)
set_scan_input $moved $chain_input(head)
set_scan_input $head $flop_output($moved)

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "moved $moved from chain 9 to the head of chain 10, before $head"
