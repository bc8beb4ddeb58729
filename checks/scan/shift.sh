#!/bin/bash
# Usage: SIM_CHECK_GATE="..." checks/scan/shift.sh NETLIST OUT_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
out=${2:-$root/build/checks/scan}
mkdir -p "$out"
if [ -z "${SIM_CHECK_GATE:-}" ]; then
  echo "SCAN FAIL: no simulator command in SIM_CHECK_GATE" | tee "$out/run.log"
  exit 1
fi
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "SCAN FAIL: no netlist at '$netlist'" | tee "$out/run.log"
  exit 1
fi
cp "$netlist" "$out/netlist.v"

# CELL MODELS
# The kit's Verilog models are RVT only. The LVT and SLVT cells of the netlist have the same function, so the
# models are copied under their names here, outside the repository.
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ${#models[@]} -ne 5 ] || [ ! -f "${models[0]}" ]; then
  echo "SCAN FAIL: expected five RVT model files in $kit" | tee "$out/run.log"
  exit 1
fi
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${models[@]}"
done > "$out/cells.v"

# CHAIN TABLE
# Lengths and inversions come from the netlist. The chain rules themselves are judged by check-chains.
rm -f "$out/chains.txt"
tclsh "$root/checks/scan/chains.tcl" "$out/netlist.v" "$out/chains.txt" > "$out/chains.log" 2>&1
if [ ! -s "$out/chains.txt" ]; then
  echo "SCAN FAIL: no chain could be traced in the netlist" | tee "$out/run.log"
  exit 1
fi

# CLOCK GATES
rm -f "$out/gates.v" "$out/gates.txt"
if ! tclsh "$root/checks/scan/gates.tcl" "$out/netlist.v" "$out/gates.v" "$out/gates.txt" > "$out/gates.log" 2>&1 \
    || [ ! -f "$out/gates.txt" ]; then
  cat "$out/gates.log"
  echo "SCAN FAIL: the clock gates could not be listed, see $out/gates.log" | tee "$out/run.log"
  exit 1
fi
cat "$out/gates.log"

# SHIFT
cd "$out"
timeout 1200 $SIM_CHECK_GATE scan_shift_tb "$root/checks/scan/scan_shift_tb.sv" gates.v netlist.v cells.v \
  "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeregfile_128x64.v" \
  +chains="$out/chains.txt" +gates="$out/gates.txt" > run.log 2>&1
status=$?
grep -E '^(chain|gates|SCAN)' run.log | head -40
[ $status -eq 0 ] && ! grep -q '^SCAN FAIL' run.log && grep -q '^SCAN PASS' run.log
