# Usage: tclsh tests/cases/chains_gate_on_mac_clock.tcl NETLIST OUTPUT PREFIX
# Clocks the first clock gate whose name begins with PREFIX from the mac_clk controller's output, so its core
# flops stay on their core chain but capture on mac_clk.

lassign $argv netlist output prefix
set handle [open $netlist r]
set statements [split [read $handle] ";"]
close $handle

set chosen ""
set mac_clock ""
set index 0
foreach statement $statements {
  if {[regexp {^\s*\S+\s+\\u_mac_occ/u_clock_select\s+\(} $statement]} {
    regexp {\.Y\(\s*([^()]*?)\s*\)} $statement -> mac_clock
  }
  if {[regexp {^\s*ICG\S+\s+\\?(\S+)\s*\(} $statement -> name] && [string first $prefix $name] == 0} {
    if {$chosen eq "" || [lsort -dictionary [list $name $chosen]] eq [list $name $chosen]} {
      set chosen $name
      set position $index
    }
  }
  incr index
}
if {$chosen eq "" || $mac_clock eq ""} {
  puts stderr "no clock gate whose name begins with $prefix, or no u_mac_occ/u_clock_select output, in $netlist"
  exit 1
}

set statement [lindex $statements $position]
if {[regsub {\.CLK\([^()]*\)} $statement ".CLK($mac_clock)" statement] != 1} {
  puts stderr "$chosen has no CLK pin"
  exit 1
}
lset statements $position $statement

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "clocked $chosen from $mac_clock, the output of u_mac_occ/u_clock_select"
