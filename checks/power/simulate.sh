#!/bin/bash
# Usage: BENCH_SRC=... DEFINE_FLAGS=... checks/power/simulate.sh workload|idle NETLIST OUT_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/power
run=${1:-}
netlist=${2:-}
out=${3:-}
bench_src=${BENCH_SRC:-}
idle_us=${POWER_IDLE_US:-40}
threads=${POWER_THREADS:-4}

give_up() {
  echo "power: fail, $run simulation: $*" | tee -a "$out/run.log"
  exit 1
}

if [ -z "$out" ]; then
  echo "power: fail, usage: simulate.sh workload|idle NETLIST OUT_DIR"
  exit 1
fi
rm -rf "$out" && mkdir -p "$out"
if [ ! -s "$netlist" ]; then
  give_up "no netlist at '$netlist'"
fi

case $run in
  workload)
    top=power_workload_top
    sources=("$here/workload_top.sv" "${bench_src}tb/urx_ref_pkg.sv" "${bench_src}tb/belel_urx_tb.sv")
    plusargs=(+test=workload +period_ns=1)
    pass="BENCH PASS"
    ;;
  idle)
    top=power_idle_tb
    sources=("$here/idle_tb.sv")
    plusargs=(+run_us=$idle_us)
    pass="IDLE PASS"
    ;;
  *)
    give_up "no run named '$run'"
    ;;
esac
for file in "${sources[@]}"; do
  [ -s "$file" ] || give_up "no source at '$file'"
done

# CELL MODELS
# Zero-delay models of the netlist's cells are written from the functions in the kit's Liberty files. The kit's
# own Verilog models, built on primitives with timing checks, ran the idle run at about 10 ns of simulated time
# a second, against about 130 with these.
libraries=()
for library in ${FLOW_SLOW_LIBS:-}; do
  case $library in */asap7sc7p5t_*) libraries+=("$library") ;; esac
done
[ ${#libraries[@]} -gt 0 ] || give_up "no standard-cell Liberty files in FLOW_SLOW_LIBS"
tclsh "$here/cell_models.tcl" "$out/cells.v" "$netlist" "${libraries[@]}" > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; give_up "no cell models"; }
macros=("$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeregfile_128x64.v")

# BUILD
# The flow may rewrite its netlist, so the run reads its own copy. The C++ is compiled without optimisation and
# file by file, because at the default level one group of files took over 20 minutes. Most nets are named _N_,
# which the simulator leaves out of the VCD file unless told.
cp "$netlist" "$out/netlist.v"
start=$(date +%s)
timeout 1800 verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j "$threads" --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  ${DEFINE_FLAGS:-} --top-module $top -Mdir "$out/obj" -o $top "$here/trace.vlt" \
  "${sources[@]}" "$out/netlist.v" "$out/cells.v" "${macros[@]}" > "$out/build.log" 2>&1 \
  || { grep -A3 '%Error' "$out/build.log" | head -20; give_up "build failed, see $out/build.log"; }
echo "power: $run build $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
timeout 1800 "$out/obj/$top" "${plusargs[@]}" +vcd="$out/activity.vcd" > "$out/run.log" 2>&1
status=$?
echo "power: $run simulation $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || give_up "simulator exit status $status"
if grep -q "BENCH FAIL\|IDLE FAIL" "$out/run.log" || [ "$(grep -v '^- ' "$out/run.log" | tail -1)" != "$pass" ]; then
  grep "BENCH FAIL\|IDLE FAIL" "$out/run.log" | head -5
  give_up "no $pass line at the end of $out/run.log"
fi

# ACTIVITY FILE
if [ ! -s "$out/activity.vcd" ] || ! grep -q -m1 '^\$enddefinitions' "$out/activity.vcd"; then
  give_up "no activity file at $out/activity.vcd"
fi
last=$(tail -c 65536 "$out/activity.vcd" | grep '^#' | tail -1)
echo "power: $run activity file $(du -m "$out/activity.vcd" | cut -f1) MB, last time ${last#\#} ps"
echo "power: $run pass"
