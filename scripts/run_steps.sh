#!/bin/bash
# Runs make targets in turn, goes on past a failure, and ends on one summary line.
passed=0
failed=0
for step in "$@"; do
  echo "=== make $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED after $(( $(date +%s) - start )) s"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
