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
rm -f "$out/taps.v" "$out/taps.txt"
tclsh "$root/checks/occ/taps.tcl" "$out/netlist.v" "$out/taps.v" "$out/taps.txt" > "$out/taps.log" 2>&1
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
