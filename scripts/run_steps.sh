#!/bin/bash
# Runs make targets in lanes side by side, the targets of a lane in turn, goes on past a failure, and ends on one
# summary line. A lone "--" starts the next lane. Each lane's output is printed whole once every lane has ended.
log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
rm -f "$log_dir"/lane*.log "$log_dir"/lane*.count

run_lane() {
  local lane=$1
  shift
  local passed=0
  local failed=0
  for step in "$@"; do
    echo "=== make $step"
    local start=$(date +%s)
    if make --no-print-directory "$step"; then
      passed=$((passed + 1))
      echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      echo "=== $step FAILED after $(( $(date +%s) - start )) s"
    fi
  done
  echo "$passed $failed" > "$log_dir/lane$lane.count"
}

lane=0
steps=()
pids=()
start_lane() {
  if [ ${#steps[@]} -gt 0 ]; then
    run_lane "$lane" "${steps[@]}" > "$log_dir/lane$lane.log" 2>&1 &
    pids+=($!)
    lane=$((lane + 1))
    steps=()
  fi
}
for arg in "$@"; do
  if [ "$arg" = "--" ]; then
    start_lane
  else
    steps+=("$arg")
  fi
done
start_lane
wait "${pids[@]}"

passed=0
failed=0
for ((i = 0; i < lane; i++)); do
  echo "=== lane $i"
  cat "$log_dir/lane$i.log"
  if [ -s "$log_dir/lane$i.count" ]; then
    read lane_passed lane_failed < "$log_dir/lane$i.count"
  else
    echo "=== lane $i left no result"
    lane_passed=0
    lane_failed=1
  fi
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
