#!/bin/bash
# Usage: checks/handoff/run.sh "MODES" VIEW_DIR SDC_DIR OUT_DIR   (SIGNOFF_REPORT and HANDOFF_THREADS from make)
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
modes=$1
views=$2
sdc_dir=$3
out=$4
rm -rf "$out" && mkdir -p "$out"

# One fresh OpenSTA session for each mode and corner, as in the sign-off. The router's own timer gives no clock
# reconvergence credit to a port budget that counts from a reference pin, and reads one hold path of shift mode
# 17 ps worse than the sign-off does.
status=0
logs=()
for mode in $modes; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    env HANDOFF_DIR="$views" HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_SDC="$sdc_dir/belel_urx_$mode.sdc" \
      HANDOFF_OUT="$out" timeout 900 sta -no_splash -no_init -threads "${HANDOFF_THREADS:-4}" -exit \
      "$root/checks/handoff/session.tcl" > "$log" 2>&1 || status=1
    grep -E '^handoff: (fail|slack)' "$log"
    logs+=("$log")
  done
done

# Figures against the sign-off report, and the abstract.
timeout 60 tclsh "$root/checks/handoff/compare.tcl" "$SIGNOFF_REPORT" "$views/belel_urx.lef" "${logs[@]}" || status=1
exit $status
