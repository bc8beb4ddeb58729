#!/bin/bash
# Usage: checks/scan/chains.sh NETLIST OUT_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
out=${2:-$root/build/checks/chains}
mkdir -p "$out"
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "CHAINS FAIL: no netlist at '$netlist'" | tee "$out/run.log"
  exit 1
fi

# The flow may rewrite its netlist during the run, so the check reads its own copy.
cp "$netlist" "$out/netlist.v"
timeout 300 tclsh "$root/checks/scan/chains.tcl" "$out/netlist.v" "$out/chains.txt" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] && [ "$(tail -1 "$out/run.log")" = "CHAINS PASS" ]
