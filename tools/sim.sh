#!/usr/bin/env bash
# Simulator run of a file list for the project's own checks
set -uo pipefail

list=$1
top=$2
log=$3
shift 3

# Four states from an unknown start, the simulator's default
echo "Simulator: $top from $list, log in $log"
start=$(date +%s)
timeout "${SIM_TIMEOUT:-900}" poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" "$@" \
  > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "Simulator: $top ran past ${SIM_TIMEOUT:-900} s"
fi
echo "Simulator: $top ended with status $status after $(( $(date +%s) - start )) s"
exit "$status"
