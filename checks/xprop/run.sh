#!/bin/bash
# Usage: SIM_CHECK="..." checks/xprop/run.sh [RTL_DIR] [OUT_DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/checks/xprop}
mkdir -p "$out"
if [ -z "${SIM_CHECK:-}" ]; then
  echo "XPROP FAIL: no simulator command in SIM_CHECK" | tee "$out/run.log"
  exit 1
fi
sources=("$rtl"/*.v)
if [ ! -f "$rtl/belel_urx.v" ]; then
  echo "XPROP FAIL: no RTL in $rtl" | tee "$out/run.log"
  exit 1
fi

cd "$out"
timeout 600 $SIM_CHECK xprop_tb "$root/checks/xprop/xprop_tb.sv" "${sources[@]}" \
  "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeregfile_128x64.v" \
  "$root/tb/models/asap7_cells_l.v" "$root/tb/models/asap7_icg_l.v" > run.log 2>&1
status=$?
grep '^XPROP' run.log
[ $status -eq 0 ] && ! grep -q '^XPROP FAIL' run.log && grep -q '^XPROP PASS' run.log
