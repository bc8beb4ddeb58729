#!/usr/bin/env tclsh
# Usage: tclsh checks/occ/taps.tcl NETLIST MODULE_FILE TABLE_FILE

lassign $argv netlist module_file table_file

proc give_up {message} {
  puts "OCC-GATE FAIL: $message"
  exit 1
}

set handle [open $netlist r]
set text [read $handle]
close $handle
set body_start [string first ");" $text]
set module_end [string last "endmodule" $text]
if {$body_start < 0 || $module_end < 0} {
  give_up "$netlist holds no module"
}

# LOADS OF EVERY NET
foreach statement [split [string range $text [expr {$body_start + 2}] [expr {$module_end - 1}]] ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(wire|input|output|inout)\s} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    lappend loads([string trimleft $right "\\"]) [list assign [string trimleft $left "\\"]]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$} $statement \
      -> master name pins]} {
    continue
  }
  set name [string trimleft $name "\\"]
  set cell_master($name) $master
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^(){}]*?)\s*\)} $pins] {
    set net [string trimleft $net "\\"]
    set connection($name,$pin) $net
    if {$pin ni {Y QN GCLK CON SN H L}} {
      lappend loads($net) [list $name $pin]
    }
  }
}

# FUNCTIONAL CLOCK GATES
set functional_gates 0
foreach name [array names cell_master] {
  if {[string match ICG* $cell_master($name)] && ![regexp {^u_(core|mac)_occ/} $name]} {
    incr functional_gates
  }
}

# CLOCK TREES
# The walk goes through buffers and through clock gates, from CLK to GCLK, and keeps the gates that it passed
# for every net. An inverter or any other cell ends it, and its pin is listed as not counted.
set taps {}
set gated_total 0
foreach domain {core mac} {
  set select u_${domain}_occ/u_clock_select
  if {![info exists connection($select,Y)]} {
    give_up "no $select output in the netlist"
  }
  lappend taps [list $domain $select Y $connection($select,Y) {}]

  set pending [list [list $connection($select,Y) {}]]
  set flops {}
  set macro_pins {}
  set others {}
  set gates_seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net path
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      if {$name eq "assign"} {
        lappend pending [list $pin $path]
        continue
      }
      set master $cell_master($name)
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [list $connection($name,Y) $path]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend gates_seen $name
        lappend pending [list $connection($name,GCLK) [concat $path [list $name]]]
      } elseif {[regexp {^(DFFH|SDFH)} $master] && $pin eq "CLK"} {
        lappend flops [list $name $net $path]
      } elseif {[regexp {^fake} $master] && $pin in {clk wclk rclk}} {
        lappend macro_pins [list $name $pin $net $path]
      } else {
        lappend others "$name/$pin"
      }
    }
  }

  # UNGATED FLOPS
  # One flop of every unit is taken, each on a leaf net of its own, and the units are visited again until the
  # domain has six.
  set units {}
  set gated_units {}
  set leaves {}
  set gated_flops 0
  foreach flop $flops {
    set unit [lindex [split [lindex $flop 0] /] 0]
    if {[llength [lindex $flop 2]] == 0} {
      dict lappend units $unit $flop
    } else {
      dict lappend gated_units $unit $flop
      incr gated_flops
    }
    dict set leaves [lindex $flop 1] 1
  }
  set used {}
  for {set round 0} {$round < 8 && [llength $used] < 6} {incr round} {
    foreach unit [lsort [dict keys $units]] {
      set members [dict get $units $unit]
      foreach flop [lrange $members [expr {$round * [llength $members] / 8}] end] {
        lassign $flop name leaf
        if {$leaf ni $used} {
          lappend used $leaf
          lappend taps [list $domain $name CLK $leaf {}]
          break
        }
      }
    }
  }
  set ungated_count [llength $used]

  # GATED FLOPS
  # The same visit of the units takes one flop behind each gate, up to twelve a domain.
  set used_gates {}
  for {set round 0} {$round < 8 && [llength $used_gates] < 12} {incr round} {
    foreach unit [lsort [dict keys $gated_units]] {
      set members [dict get $gated_units $unit]
      foreach flop [lrange $members [expr {$round * [llength $members] / 8}] end] {
        lassign $flop name leaf path
        if {[lindex $path end] ni $used_gates} {
          lappend used_gates [lindex $path end]
          lappend taps [list $domain $name CLK $leaf $path]
          break
        }
      }
    }
  }

  # SRAM CLOCK PINS
  set gated_macro_pins 0
  foreach macro_pin $macro_pins {
    lassign $macro_pin name pin net path
    lappend taps [list $domain $name $pin $net $path]
    if {[llength $path] > 0} {
      incr gated_macro_pins
    }
  }

  set gated_counted [expr {[llength $used_gates] + $gated_macro_pins}]
  incr gated_total $gated_counted
  puts "occ-gate: $domain tree reaches [llength $flops] flops on [dict size $leaves] leaf nets ($gated_flops behind\
    [llength [lsort -unique $gates_seen]] clock gates) and [llength $macro_pins] SRAM clock pins ($gated_macro_pins gated)"
  puts "occ-gate: $domain counts [expr {1 + $ungated_count + [llength $used_gates] + [llength $macro_pins]}] pins,\
    $gated_counted of them gated: the OCC output, $ungated_count ungated flops, [llength $used_gates] gated flops\
    and [llength $macro_pins] SRAM clock pins"
  if {[llength $others] > 0} {
    puts "occ-gate: $domain tree also reaches [llength $others] other pins, [lindex $others 0] the first"
  }
  if {$ungated_count + [llength $used_gates] == 0} {
    give_up "no flop found on the $domain clock tree"
  }
}

puts "occ-gate: $functional_gates clock gates outside the controllers, $gated_total counted pins behind them"
if {$functional_gates > 0 && $gated_total == 0} {
  give_up "the netlist has $functional_gates clock gates outside the controllers and no counted pin behind one"
}

# PIN TABLE, PROBES AND ENABLES
# The enable is held on the kit model's delayed_ENA inside each cell, because a force on the ENA pin would
# reach every other load of its net.
set module [open $module_file w]
set table [open $table_file w]
set held_gates {}
puts $module "module occ_gate_taps #(parameter int TAPS = 64) (output wire \[TAPS-1:0\] clock);"
set index 0
foreach tap $taps {
  lassign $tap domain name pin leaf path
  puts $module "  assign clock\[$index\] = occ_gate_tb.dut.\\$name .$pin;"
  puts $table "$index $domain $name/$pin $leaf [llength $path]"
  foreach gate $path {
    if {$gate ni $held_gates} {
      lappend held_gates $gate
    }
  }
  incr index
}
puts $module ""
puts $module "  task automatic hold_enables(input bit value);"
puts $module "    if (value) begin"
foreach gate $held_gates {
  puts $module "      force occ_gate_tb.dut.\\$gate .delayed_ENA = 1'b1;"
}
puts $module "    end else begin"
foreach gate $held_gates {
  puts $module "      force occ_gate_tb.dut.\\$gate .delayed_ENA = 1'b0;"
}
puts $module "    end"
puts $module "  endtask"
puts $module "endmodule"
close $module
close $table
puts "occ-gate: enables of [llength $held_gates] clock gates held by the bench"
