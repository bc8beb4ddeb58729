# Usage: tclsh tests/cases/occ_netlist_se_on_scan_en.tcl NETLIST OUTPUT
# Ties the test enable of the core_clk controller's clock gate to the scan_en port, so the gate runs free in shift.

lassign $argv netlist output
set handle [open $netlist r]
set text [read $handle]
close $handle

set gate {(\\u_core_occ/u_clock_gate/u_gate\s+\([^;]*?\.SE\()[^()]*(\))}
set count [regsub $gate $text {\1scan_en\2} text]
if {$count != 1} {
  puts stderr "no u_core_occ/u_clock_gate/u_gate with an SE pin in $netlist"
  exit 1
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "tied SE of u_core_occ/u_clock_gate/u_gate to scan_en"
