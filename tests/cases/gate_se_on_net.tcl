# Usage: tclsh tests/cases/gate_se_on_net.tcl NETLIST OUTPUT PREFIX NET
# Connects SE of the first clock gate whose name begins with PREFIX to NET, a net, a port or 1'b0.

lassign $argv netlist output prefix net
set handle [open $netlist r]
set statements [split [read $handle] ";"]
close $handle

set chosen ""
set index 0
foreach statement $statements {
  if {[regexp {^\s*ICG\S+\s+\\?(\S+)\s*\(} $statement -> name] && [string first $prefix $name] == 0} {
    if {$chosen eq "" || [lsort -dictionary [list $name $chosen]] eq [list $name $chosen]} {
      set chosen $name
      set position $index
    }
  }
  incr index
}
if {$chosen eq ""} {
  puts stderr "no clock gate whose name begins with $prefix in $netlist"
  exit 1
}

set statement [lindex $statements $position]
if {[regsub {\.SE\([^()]*\)} $statement ".SE($net)" statement] != 1} {
  puts stderr "$chosen has no SE pin"
  exit 1
}
lset statements $position $statement

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "connected SE of $chosen to $net"
