# Usage: tclsh tests/cases/scan_chains_0_1_crossed.tcl NETLIST OUTPUT
# Swaps the scan inputs of the first flops of chains 0 and 1, so each chain shifts the other's pattern.

lassign $argv netlist output
set handle [open $netlist r]
set text [read $handle]
close $handle

set count [regsub -all {\.SI\(scan_in\[0\]\)} $text {.SI(scan_in_swap)} text]
incr count [regsub -all {\.SI\(scan_in\[1\]\)} $text {.SI(scan_in[0])} text]
regsub -all {\.SI\(scan_in_swap\)} $text {.SI(scan_in[1])} text
if {$count != 2} {
  puts stderr "expected one flop on each of scan_in\[0\] and scan_in\[1\], found $count"
  exit 1
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "crossed the scan inputs of chains 0 and 1"
