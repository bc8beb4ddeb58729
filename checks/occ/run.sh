#!/bin/bash
# Usage: checks/occ/run.sh [RTL_DIR]   (default rtl)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/checks/occ
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module occ_check_tb \
  -Mdir "$out/obj" -o occ_check \
  "$root/checks/occ/occ_check_tb.sv" "$rtl/urx_occ.v" "$rtl/urx_icg.v" "$rtl/urx_sync.v" \
  "$root/tb/models/asap7_cells_l.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/occ_check" | tee "$out/run.log"
grep -q "^OCC PASS" "$out/run.log"
