proc fail {message} {
  puts "gating: fail, $message"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: tclsh scripts/gating_report.tcl NETLIST"
}
set netlist [lindex $argv 0]
if {![file isfile $netlist] || ![file readable $netlist]} {
  fail "no netlist at $netlist"
}
set handle [open $netlist r]
set text [read $handle]
close $handle

# MODULE
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
set modules [regexp -all -line {^\s*module\s} $text]
set ends [regexp -all -line {^\s*endmodule\M} $text]
if {$modules != 1 || $ends != 1} {
  fail "$netlist has $modules module headers and $ends endmodule lines, one flat module expected"
}

# STATEMENTS
# Bus connections are skipped, since no clock or test enable pin of a cell takes a bus.
set output_pins {Y Q QN GCLK CON SN H L}
set flops {}
set gates {}
set macro_pins {}
set line 1
foreach statement [split $text ";"] {
  regexp {^\s*} $statement lead
  set start [expr {$line + [regexp -all {\n} $lead]}]
  incr line [regexp -all {\n} $statement]
  regsub {\mendmodule\M} $statement "" statement
  if {[regexp {^\s*$} $statement] || [regexp {^\s*(module|wire|reg|tri|supply0|supply1)\M} $statement]} {
    continue
  }
  if {[regexp {^\s*input\M\s*(\[[^\]]*\])?(.*)$} $statement -> range names]} {
    foreach name [split $names ","] {
      set port([string trim $name]) 1
    }
    continue
  }
  if {[regexp {^\s*(output|inout)\M} $statement]} {
    continue
  }
  if {[regexp {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$} $statement -> left right]} {
    set alias($left) $right
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$} $statement \
      -> cell name connections]} {
    set excerpt [string range [string trim $statement] 0 59]
    fail "$netlist line $start is no statement of a gate-level netlist: $excerpt"
  }
  set name [string trimleft $name "\\"]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^(){},]*?)\s*\)} $connections] {
    dict set pins $pin $net
  }
  set master($name) $cell
  set connected($name) $pins

  if {[string match *_ASAP7_* $cell]} {
    foreach pin $output_pins {
      if {[dict exists $pins $pin]} {
        set driver([dict get $pins $pin]) $name
      }
    }
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    if {![dict exists $pins CLK]} {
      fail "register $name has no clock connection"
    }
    lappend flops $name
  } elseif {[string match ICG* $cell]} {
    lappend gates $name
  } elseif {![string match *_ASAP7_* $cell]} {
    foreach pin {clk wclk rclk} {
      if {[dict exists $pins $pin]} {
        lappend macro_pins [list $name $pin]
      }
    }
  }
}
if {[llength $flops] == 0} {
  fail "$netlist holds no registers"
}

# CLOCK TRACE
# Walks back from a net through buffers, inverters and assignments to the first cell that is none of these.
proc source_of {net} {
  global alias driver master connected port
  for {set step 0} {$step < 256} {incr step} {
    if {[info exists alias($net)]} {
      set net $alias($net)
      continue
    }
    if {[info exists port($net)]} {
      return [list port $net]
    }
    if {![info exists driver($net)]} {
      if {[regexp {^1'b([01])$} $net -> value]} {
        return [list tie $value]
      }
      return [list undriven $net]
    }
    set inst $driver($net)
    set cell $master($inst)
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [dict exists $connected($inst) A]} {
      set net [dict get $connected($inst) A]
      continue
    }
    if {[string match ICG* $cell]} {
      return [list gate $inst]
    }
    if {[regexp {^TIE(LO|HI)} $cell -> level]} {
      return [list tie [expr {$level eq "HI"}]]
    }
    return [list cell $inst]
  }
  return [list loop $net]
}

proc count {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

proc unit_of {name} {
  if {[regexp {^(u_[^/]+)/} $name -> unit]} {
    return $unit
  }
  return (top)
}

# REGISTERS
set units {}
foreach table {total_flops gated_flops gate_count macro_count largest} {
  set $table [dict create]
}
foreach gate $gates {
  set bits($gate) 0
}
foreach flop $flops {
  set unit [unit_of $flop]
  lappend units $unit
  dict incr total_flops $unit
  lassign [source_of [dict get $connected($flop) CLK]] kind root
  if {$kind eq "gate"} {
    dict incr gated_flops $unit
    incr bits($root)
  }
}

# SRAM CLOCKS
set macro_gates {}
foreach entry $macro_pins {
  lassign $entry macro pin
  lassign [source_of [dict get $connected($macro) $pin]] kind root
  if {$kind eq "gate"} {
    lappend macro_gates $root
  }
}
set macro_gates [lsort -unique $macro_gates]

# GATES
# A gate that drives neither registers nor macros is a clock controller's own gate.
set register_gates {}
set other_gates {}
foreach gate $gates {
  set unit [unit_of $gate]
  lappend units $unit
  if {[lsearch -exact $macro_gates $gate] >= 0} {
    dict incr macro_count $unit
  } elseif {$bits($gate) > 0} {
    lappend register_gates $gate
    dict incr gate_count $unit
    if {$bits($gate) > [count $largest $unit]} {
      dict set largest $unit $bits($gate)
    }
  } else {
    lappend other_gates $gate
  }
}

# TEST ENABLES
proc enable_state {gate} {
  global connected
  if {![dict exists $connected($gate) SE]} {
    return open
  }
  lassign [source_of [dict get $connected($gate) SE]] kind root
  if {$kind eq "port" && $root eq "scan_en"} {
    return scan_en
  }
  if {$kind eq "tie" && $root == 0} {
    return low
  }
  return other
}
set enables [dict create scan_en 0 low 0 other 0 open 0]
set chained 0
foreach gate [concat $register_gates $macro_gates] {
  dict incr enables [enable_state $gate]
  if {[lindex [source_of [dict get $connected($gate) CLK]] 0] eq "gate"} {
    incr chained
  }
}

# REPORT
set format "gating: %-18s %7s %7s %8s %7s %6s %8s %6s %12s"
puts "gating: netlist $netlist"
puts [format $format unit flops gated ungated share gates largest mean "macro gates"]
set sum_flops 0
set sum_gated 0
set sum_gates 0
set sum_macro 0
set max_bits 0
foreach unit [lsort -unique $units] {
  set flop_count [count $total_flops $unit]
  set gated [count $gated_flops $unit]
  set count [count $gate_count $unit]
  set macro [count $macro_count $unit]
  set share [expr {$flop_count > 0 ? [format %.1f%% [expr {100.0 * $gated / $flop_count}]] : "-"}]
  set most [expr {$count > 0 ? [dict get $largest $unit] : "-"}]
  set mean [expr {$count > 0 ? [format %.1f [expr {double($gated) / $count}]] : "-"}]
  puts [format $format $unit $flop_count $gated [expr {$flop_count - $gated}] $share $count $most $mean $macro]
  incr sum_flops $flop_count
  incr sum_gated $gated
  incr sum_gates $count
  incr sum_macro $macro
  if {$count > 0 && [dict get $largest $unit] > $max_bits} {
    set max_bits [dict get $largest $unit]
  }
}
set share [format %.1f%% [expr {100.0 * $sum_gated / $sum_flops}]]
set most [expr {$sum_gates > 0 ? $max_bits : "-"}]
set mean [expr {$sum_gates > 0 ? [format %.1f [expr {double($sum_gated) / $sum_gates}]] : "-"}]
puts [format $format total $sum_flops $sum_gated [expr {$sum_flops - $sum_gated}] $share $sum_gates $most $mean \
  $sum_macro]
puts [format "gating: test enables of register and macro gates: %d on scan_en, %d tied low, %d other" \
  [dict get $enables scan_en] [dict get $enables low] [expr {[dict get $enables other] + [dict get $enables open]}]]
puts "gating: gates clocked through another gate: $chained"
foreach gate $other_gates {
  puts "gating: gate on no register or macro: $gate, test enable [enable_state $gate]"
}
