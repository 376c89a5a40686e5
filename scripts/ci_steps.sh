#!/bin/bash
# CI steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Count a finished step from its status file
count() {
  local name=$1
  local log=build/ci/$name.log
  if [ "$(cat build/ci/$name.status 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "CI: $name passed in $(cat build/ci/$name.seconds) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "CI: $name FAILED in $(cat build/ci/$name.seconds 2>/dev/null || echo '?') s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Run one step, keep its log, status and time
run() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > build/ci/$name.log 2>&1
  echo $? > build/ci/$name.status
  echo $(( $(date +%s) - start )) > build/ci/$name.seconds
}

step() {
  echo "CI: $1: ${*:2}"
  run "$@"
  count "$1"
}

# Sources: lock, design, testbench, coverage and mutants of release 1.0 and of the patched copies of releases 1.2,
# 1.5 and 1.6, beside the layout steps
echo "CI: function: make signoff-function, in the background"
run function make signoff-function FLOW_THREADS=6 &
function_job=$!
echo "CI: status-function: make status-signoff-function, in the background"
run status-function make status-signoff-function FLOW_THREADS=6 &
status_function_job=$!
echo "CI: fix-function: make fix-signoff-function, in the background"
run fix-function make fix-signoff-function FLOW_THREADS=6 &
fix_function_job=$!
echo "CI: busy-function: make busy-signoff-function, in the background"
run busy-function make busy-signoff-function FLOW_THREADS=6 &
busy_function_job=$!

# Hit latency of the RTL, and its check on the bad case
step latency make own-hit-latency own-hit-latency-bad

# Synthesis and layout through placement of both outlines, with the flow's own checks
step place make place
step floorplan make check-floorplan
step equivalence make equiv
step early make signoff-early
step compact-place make compact-place
step compact-floorplan make compact-check-floorplan
step compact-equivalence make compact-equiv
step compact-early make compact-signoff-early

# Release 1.2: both patches apply to copies, and the patched RTL synthesizes
step status-synth make status-synth

# Release 1.3: synthesis for 833 ps and layout through placement, with the flow's own checks
step fast-place make fast-place
step fast-floorplan make fast-check-floorplan
step fast-equivalence make fast-equiv
step fast-early make fast-signoff-early

# Release 1.4: release 1.3 routed, the spares inserted, and their own check with its bad case
step spare-layout make spare-eco
step spare-check make spare-own-spares spare-own-spares-bad

# Release 1.5: the repaired function synthesized for 833 ps and placed, with the flow's own checks, then routed with
# the spares inserted and checked
step fix-place make fixbase-place
step fix-floorplan make fixbase-check-floorplan
step fix-equivalence make fixbase-equiv
step fix-early make fixbase-signoff-early
step fix-layout make fix-eco
step fix-check make fix-own-spares fix-own-spares-bad

# Release 1.6: the metal-only stage on release 1.5's final database, the spare check with the used spares, and the
# early sign-off of its final DEF
step busy-layout make busy-eco
step busy-check make busy-own-spares busy-own-spares-used-bad
step busy-early make busy-signoff-early

wait $function_job
count function
wait $status_function_job
count status-function
wait $fix_function_job
count fix-function
wait $busy_function_job
count busy-function

echo "CI: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
