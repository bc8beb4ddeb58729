#!/bin/bash
# Usage: tb/bench_faults.sh OUT_DIR CASE...
# Each CASE is NAME:RUN: the RTL of rtl/ with tests/cases/bench_NAME.patch applied (NAME "none" keeps the RTL as
# it is) is built with the bench, and run RUN of the bench must fail on it with the failure that the case table
# below names. A case passes with "FAULT SHOWN", and the script fails on any "FAULT NOT SHOWN", on a build that
# fails and on a run that does not end. DEFINE_FLAGS gives the level's defines.
set -u
out=$1
shift
root=$(pwd)
declare -A want=(
  [count_reset]='^BENCH FAIL count_reset [0-9]+: counter DROP_DUPLICATE reads 1, model 0$'
  [ahb_reset]='^BENCH FAIL ahb_reset [0-9]+: write of .* HWDATA ([0-9a-f]{8}) after the fall, then resp 0 and \1,'
)
models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
        tb/models/asap7_cells_l.v tb/models/asap7_icg_l.v"

build_case() {
  local name=$1 dir=$out/$2
  rm -rf "$dir" && mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ "$name" != none ]; then
    patch -s -d "$dir" -p1 < "tests/cases/bench_$name.patch" || { echo "$name: patch does not apply"; return 1; }
  fi
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 ${DEFINE_FLAGS:-} \
    --top-module belel_urx_tb -Mdir "$dir/obj" -o belel_urx_tb tb/urx_ref_pkg.sv tb/belel_urx_tb.sv \
    $(ls "$dir"/rtl/*.v | sort) $models > "$dir/build.log" 2>&1 || { echo "$name: build failed"; return 1; }
}

pids=()
for c in "$@"; do
  build_case "${c%%:*}" "${c/:/_}" & pids+=($!)
done
status=0
for p in "${pids[@]}"; do wait "$p" || status=1; done
[ $status -eq 0 ] || { echo "BENCH FAULTS FAIL: a build failed"; exit 1; }

for c in "$@"; do
  name=${c%%:*}
  run=${c#*:}
  pattern=${want[$run]:-}
  dir=$out/${c/:/_}
  log=$dir/$run.log
  if [ -z "$pattern" ]; then echo "FAULT NOT SHOWN $name: no failure is named for run $run"; status=1; continue; fi
  timeout 120 "$dir/obj/belel_urx_tb" +test="$run" +period_ns=1 > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ]; then echo "FAULT NOT SHOWN $name: run $run timed out"; status=1; continue; fi
  if grep -Eq "$pattern" "$log" && grep -q "^BENCH FAIL [0-9]* errors" "$log"; then
    echo "FAULT SHOWN $name: run $run fails, $(grep -Ec "$pattern" "$log") of its BENCH FAIL lines name the fault, the first:"
    grep -Em1 "$pattern" "$log"
  else
    echo "FAULT NOT SHOWN $name: run $run ends with: $(grep -v '^- ' "$log" | tail -1)"
    status=1
  fi
done
cd "$root" || exit 1
exit $status
