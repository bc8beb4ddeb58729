# Usage: tclsh tests/cases/scan_chains_0_1_crossed.tcl NETLIST OUTPUT
# Swaps the scan inputs of the first flops of chains 0 and 1, so each chain shifts the other's pattern.

lassign $argv netlist output
set handle [open $netlist r]
set text [read $handle]
close $handle

# CHAIN INPUTS
# Port buffers, repair inverters and hold buffers may stand between a scan input and the head of its chain.
foreach statement [split $text ";"] {
  if {[regexp {^\s*(BUF|HB|INV|CKINV)\S+\s+\S+\s*\(} $statement] && [regexp {\.A\(([^()]*)\)} $statement -> a] \
    && [regexp {\.Y\(([^()]*)\)} $statement -> y]} {
    set buffered([string trim $a]) [string trim $y]
  }
}

foreach chain {0 1} {
  set net "scan_in\[$chain\]"
  while {[regexp -all "\\.SI\\([string map {[ \\[ ] \\]} $net]\\)" $text] == 0 && [info exists buffered($net)]} {
    set net $buffered($net)
  }
  set head($chain) $net
}

# SWAP
set pattern(0) "\\.SI\\([string map {[ \\[ ] \\]} $head(0)]\\)"
set pattern(1) "\\.SI\\([string map {[ \\[ ] \\]} $head(1)]\\)"
set count [regsub -all $pattern(0) $text {.SI(scan_in_swap)} text]
incr count [regsub -all $pattern(1) $text ".SI($head(0))" text]
regsub -all {\.SI\(scan_in_swap\)} $text ".SI($head(1))" text
if {$count != 2} {
  puts stderr "expected one flop behind each of scan_in\[0\] and scan_in\[1\], found $count"
  exit 1
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "crossed the scan inputs of chains 0 and 1 ($head(0) and $head(1))"
