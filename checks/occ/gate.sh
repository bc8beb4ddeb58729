#!/bin/bash
# Usage: SIM_CHECK_GATE="..." checks/occ/gate.sh NETLIST OUT_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
out=${2:-$root/build/checks/occ_gate}
mkdir -p "$out"
rm -f "$out/run.log"

give_up() {
  echo "OCC-GATE FAIL: $*" | tee -a "$out/run.log"
  exit 1
}

if [ -z "${SIM_CHECK_GATE:-}" ]; then
  give_up "no simulator command in SIM_CHECK_GATE"
fi
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  give_up "no netlist at '$netlist'"
fi
cp "$netlist" "$out/netlist.v"

# CELL MODELS
# The kit's Verilog models are RVT only. The LVT and SLVT cells of the netlist have the same function, so the
# models are copied under their names here, outside the repository.
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ${#models[@]} -ne 5 ] || [ ! -f "${models[0]}" ]; then
  give_up "expected five RVT model files in $kit"
fi
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${models[@]}"
done > "$out/cells.v"

# COUNTED PINS
# The clock tree of each controller is walked from its select cell through buffers to the flop clock pins. One
# flop of every unit is taken, each on a leaf net of its own, and the units are visited again until the domain
# has six.
rm -f "$out/taps.v" "$out/taps.txt"
tclsh /dev/stdin "$out/netlist.v" "$out/taps.v" "$out/taps.txt" > "$out/taps.log" 2>&1 <<'TCL'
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

# CLOCK TREES
# An inverter or any cell other than a buffer ends the walk, and its pin is listed as not counted.
set taps {}
foreach domain {core mac} {
  set select u_${domain}_occ/u_clock_select
  if {![info exists connection($select,Y)]} {
    give_up "no $select output in the netlist"
  }
  lappend taps [list $domain $select Y $connection($select,Y)]

  set pending [list $connection($select,Y)]
  set flops {}
  set others {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      if {$name eq "assign"} {
        lappend pending $pin
        continue
      }
      set master $cell_master($name)
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending $connection($name,Y)
      } elseif {[regexp {^(DFFH|SDFH)} $master] && $pin eq "CLK"} {
        lappend flops [list $name $net]
      } else {
        lappend others "$name/$pin"
      }
    }
  }

  set units {}
  set leaves {}
  foreach flop $flops {
    dict lappend units [lindex [split [lindex $flop 0] /] 0] $flop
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
          lappend taps [list $domain $name CLK $leaf]
          break
        }
      }
    }
  }
  puts "occ-gate: $domain tree reaches [llength $flops] flops on [dict size $leaves] leaf nets, [llength $used] counted"
  if {[llength $others] > 0} {
    puts "occ-gate: $domain tree also reaches [llength $others] other pins, [lindex $others 0] the first"
  }
  if {[llength $used] == 0} {
    give_up "no flop found on the $domain clock tree"
  }
}

# PIN TABLE AND PROBES
set module [open $module_file w]
set table [open $table_file w]
puts $module "module occ_gate_taps #(parameter int TAPS = 64) (output wire \[TAPS-1:0\] clock);"
set index 0
foreach tap $taps {
  lassign $tap domain name pin leaf
  puts $module "  assign clock\[$index\] = occ_gate_tb.dut.\\$name .$pin;"
  puts $table "$index $domain $name/$pin $leaf"
  incr index
}
puts $module "endmodule"
close $module
close $table
TCL
status=$?
grep -E '^(occ-gate|OCC-GATE)' "$out/taps.log" | tee -a "$out/run.log"
if [ $status -ne 0 ] || [ ! -s "$out/taps.txt" ]; then
  give_up "no pins to count, see $out/taps.log"
fi

# CAPTURE RUN
cd "$out"
timeout 1200 $SIM_CHECK_GATE occ_gate_tb "$root/checks/occ/occ_gate_tb.sv" taps.v netlist.v cells.v \
  "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeregfile_128x64.v" \
  +taps="$out/taps.txt" > sim.log 2>&1
status=$?
grep -E '^(window|OCC-GATE)' sim.log | tee -a run.log
if grep -q '^OCC-GATE FAIL' sim.log; then
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -5 sim.log
  give_up "the simulator exited with status $status, see $out/sim.log"
fi
grep -q '^OCC-GATE PASS' sim.log || give_up "no result from the simulator, see $out/sim.log"
