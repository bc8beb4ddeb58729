#!/usr/bin/env tclsh
# Usage: tclsh checks/scan/chains.tcl NETLIST [CHAIN_FILE]

set netlist [lindex $argv 0]
set chain_file [lindex $argv 1]
set errors 0

proc fail {message} {
  global errors
  puts "CHAINS FAIL: $message"
  incr errors
}

proc finish {} {
  global errors
  if {$errors == 0} {
    puts "CHAINS PASS"
    exit 0
  }
  puts "CHAINS FAIL: errors $errors"
  exit 1
}

if {$netlist eq "" || ![file readable $netlist]} {
  fail "no netlist at '$netlist'"
  finish
}

# CHAIN PLAN
set chain_domain {}
foreach chain {0 1 2 3 4 5 6 7} {
  dict set chain_domain $chain core
}
dict set chain_domain 8 mac
dict set chain_domain 9 mac
dict set chain_domain 10 hclk
dict set chain_domain 11 ts
set domain_sources {u_core_occ/ core u_mac_occ/ mac u_hclk_mux/ hclk u_ts_mux/ ts}
set length_tolerance 0.10

# READ NETLIST
set handle [open $netlist r]
set text [read $handle]
close $handle

set body_start [string first ");" $text]
set module_end [string last "endmodule" $text]
if {$body_start < 0 || $module_end < 0} {
  fail "$netlist holds no module"
  finish
}

# Every statement of the flat module is a declaration, an assign or a cell.
set cell_count 0
foreach statement [split [string range $text [expr {$body_start + 2}] [expr {$module_end - 1}]] ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^(wire|input|output|inout)\s} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set alias($left) $right
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$} $statement \
      -> master name pins]} {
    fail "unparsed statement: [string range [regsub -all {\s+} $statement " "] 0 120]"
    continue
  }
  set name [string trimleft $name "\\"]
  set cell_master($name) $master
  incr cell_count
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^(){}]*?)\s*\)} $pins] {
    set net [string trimleft $net "\\"]
    set connection($name,$pin) $net
    if {$pin in {Y QN GCLK CON SN H L}} {
      if {[info exists driver($net)]} {
        fail "net $net has two drivers, $driver($net) and $name/$pin"
      }
      set driver($net) [list $name $pin]
    }
  }
}
if {$errors > 0} {
  finish
}
puts "chains: read $cell_count cells from $netlist"

# CELL KINDS
proc master_of {name} {
  return $::cell_master($name)
}
proc is_scan_flop {name} {
  return [string match SDFH* [master_of $name]]
}
proc is_flop {name} {
  return [regexp {^(SDFH|DFFH|DFFL|DHL|DLL|ASYNC|DFFASR)} [master_of $name]]
}
proc is_buffer {name} {
  return [regexp {^(BUF|HB)} [master_of $name]]
}
proc is_inverter {name} {
  return [regexp {^(INV|CKINV)} [master_of $name]]
}

proc pin_net {name pin} {
  if {[info exists ::connection($name,$pin)]} {
    return $::connection($name,$pin)
  }
  return ""
}

# Follows a net back through buffers and inverters to the pin or port that drives it, and counts the inverters.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::alias($net)]} {
      set net $::alias($net)
      continue
    }
    if {![info exists ::driver($net)]} {
      return [list net $net $inversions]
    }
    lassign $::driver($net) name pin
    if {[is_buffer $name]} {
      set net [pin_net $name A]
    } elseif {[is_inverter $name]} {
      incr inversions
      set net [pin_net $name A]
    } else {
      return [list pin $name $pin $inversions]
    }
  }
  return [list loop $net $inversions]
}

# Capture domain of a flop from its clock pin, back through the tree, inverters and clock gates.
proc clock_domain {name} {
  set net [pin_net $name CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::alias($net)]} {
      set net $::alias($net)
      continue
    }
    if {![info exists ::driver($net)]} {
      return "port:$net"
    }
    set source [lindex $::driver($net) 0]
    foreach {prefix domain} $::domain_sources {
      if {[string match "$prefix*" $source]} {
        return $domain
      }
    }
    if {[string match ICG* [master_of $source]]} {
      set net [pin_net $source CLK]
    } elseif {[is_buffer $source] || [is_inverter $source]} {
      set net [pin_net $source A]
    } else {
      return "logic:$source"
    }
  }
  return "loop"
}

# TRACE CHAINS
# Each chain is walked backwards from its scan_out bit, so that every step has exactly one driver.
set chain_of {}
set lengths {}
set chain_lines {}
dict for {chain domain} $chain_domain {
  set members {}
  set inversions 0
  set net "scan_out\[$chain\]"
  set complete 0
  while {1} {
    set found [source_of $net]
    set kind [lindex $found 0]
    incr inversions [lindex $found end]
    if {$kind eq "net"} {
      if {[lindex $found 1] ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at [lindex $found 1], not at scan_in\[$chain\]"
      }
      set complete 1
      break
    }
    if {$kind eq "loop"} {
      fail "chain $chain loops at [lindex $found 1]"
      break
    }
    lassign $found -> name pin
    if {$pin ne "QN" || ![is_scan_flop $name]} {
      fail "chain $chain reaches $name/$pin ([master_of $name]), which is no scan flop output"
      break
    }
    if {[dict exists $chain_of $name]} {
      fail "chain $chain reaches $name, which is already on chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    set members [linsert $members 0 $name]
    incr inversions
    set net [pin_net $name SI]
  }
  if {!$complete} {
    continue
  }

  # One capture domain, the planned one
  set count [llength $members]
  set seen {}
  foreach name $members {
    dict incr seen [clock_domain $name]
  }
  if {[dict size $seen] != 1 || [lindex [dict keys $seen] 0] ne $domain} {
    fail "chain $chain should hold $domain flops only and holds [lsort -stride 2 $seen]"
  }

  # Synchroniser first stages
  set last [lindex $members end]
  if {[string match *first_stage* $last]} {
    fail "chain $chain ends on the synchroniser stage $last"
  }
  for {set index 0} {$index < $count - 1} {incr index} {
    set name [lindex $members $index]
    if {![string match *first_stage* $name]} {
      continue
    }
    set next [lindex $members [expr {$index + 1}]]
    set feed [source_of [pin_net $next D]]
    if {[lindex $feed 0] ne "pin" || [lindex $feed 1] ne $name} {
      fail "chain $chain takes the synchroniser stage $name to $next, not to its own second stage"
    }
  }

  dict set lengths $chain $count
  lappend chain_lines [list $chain $count [expr {$inversions % 2}]]
  puts [format "chain %2d  %-4s  %5d flops  %d inversions  from %s to %s" $chain $domain $count $inversions \
    [lindex $members 0] $last]
}

# LENGTHS BY DOMAIN
foreach domain {core mac hclk ts} {
  set domain_lengths {}
  dict for {chain chain_domain_name} $chain_domain {
    if {$chain_domain_name eq $domain && [dict exists $lengths $chain]} {
      lappend domain_lengths [dict get $lengths $chain]
    }
  }
  if {[llength $domain_lengths] == 0} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}$domain_lengths]
  set longest [tcl::mathfunc::max {*}$domain_lengths]
  set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
  puts [format "domain %-4s  chains %d  lengths %d to %d  spread %.1f%%" $domain [llength $domain_lengths] \
    $shortest $longest [expr {100.0 * $spread}]]
  if {$spread > $length_tolerance} {
    fail [format "domain %s lengths differ by %.1f%%, over %.0f%%" $domain [expr {100.0 * $spread}] \
      [expr {100.0 * $length_tolerance}]]
  }
}

# EVERY SCAN FLOP ON ONE CHAIN
set scan_count 0
set off_chain {}
foreach name [array names cell_master] {
  if {[is_scan_flop $name]} {
    incr scan_count
    if {![dict exists $chain_of $name]} {
      lappend off_chain $name
    }
  }
}
if {[llength $off_chain] > 0} {
  fail "[llength $off_chain] scan flops on no chain, first [lrange [lsort $off_chain] 0 4]"
}
puts "chains: $scan_count scan flops, [dict size $chain_of] on chains"

# OCC CONTROL FLOPS
set occ_count 0
foreach name [array names cell_master] {
  if {[regexp {^(u_core_occ|u_mac_occ)/} $name] && [is_flop $name]} {
    incr occ_count
    if {[dict exists $chain_of $name]} {
      fail "OCC control flop $name is on chain [dict get $chain_of $name]"
    }
  }
}
if {$occ_count == 0} {
  fail "no OCC control flops found under u_core_occ or u_mac_occ"
}
puts "chains: $occ_count OCC control flops, none on a chain"

# CHAIN FILE FOR THE SHIFT SIMULATION
if {$chain_file ne ""} {
  set handle [open $chain_file w]
  foreach line [lsort -integer -index 0 $chain_lines] {
    puts $handle $line
  }
  close $handle
}

finish
