#!/usr/bin/env tclsh
# Usage: tclsh checks/scan/gates.tcl NETLIST MODULE_FILE TABLE_FILE

lassign $argv netlist module_file table_file

set handle [open $netlist r]
set statements [split [read $handle] ";"]
close $handle

# FUNCTIONAL CLOCK GATES
# The controllers' own gates keep SE low and are not listed.
set gates {}
foreach statement $statements {
  if {![regexp {^\s*(ICG\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> master name]} {
    continue
  }
  set name [string trimleft $name "\\"]
  if {[regexp {^u_(core|mac)_occ/} $name]} {
    continue
  }
  if {![regexp {\.SE\(\s*([^()]*?)\s*\)} $statement -> test_enable]} {
    puts "SCAN FAIL: clock gate $name has no SE connection"
    exit 1
  }
  lappend gates [list $name $master $test_enable]
}
set gates [lsort -index 0 $gates]

# PROBES AND TABLE
# Each gate's enable is held at 0 on the kit model's delayed_ENA, inside the cell, so that only SE can open it.
# A force on the ENA pin would reach every other load of its net.
set module [open $module_file w]
set table [open $table_file w]
puts $module "module scan_gate_probes #(parameter int GATES = 1024) (output wire \[GATES-1:0\] clock);"
set index 0
foreach gate $gates {
  lassign $gate name master test_enable
  puts $module "  assign clock\[$index\] = scan_shift_tb.dut.\\$name .GCLK;"
  puts $table "$index $name $master $test_enable"
  incr index
}
puts $module ""
puts $module "  initial begin"
foreach gate $gates {
  puts $module "    force scan_shift_tb.dut.\\[lindex $gate 0] .delayed_ENA = 1'b0;"
}
puts $module "  end"
puts $module "endmodule"
close $module
close $table
puts "gates: [llength $gates] functional clock gates listed, their enables held at 0"
