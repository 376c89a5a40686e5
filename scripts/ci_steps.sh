#!/bin/bash
# CI steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step, keep its log and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "CI: $name: $*"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "CI: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "CI: $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Sources: lock, design, testbench, coverage and mutants
step function make signoff-function

# Hit latency of the RTL, and its check on the bad case
step latency make own-hit-latency own-hit-latency-bad

# Synthesis and layout through placement, with the flow's own checks
step place make place
step floorplan make check-floorplan
step equivalence make equiv
step early make signoff-early

echo "CI: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
