#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh             Run make goals in order, each with its own log
# ==============================================================================
# Usage: run_steps.sh LOG_DIR GOAL...
# Every goal runs even after a failure. Each prints one PASS or FAIL line with
# its time, a failure the tail of its log. The exit status is the number of
# failed goals, so that a caller can add up several lists run side by side.
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"
failed=0
for step in "$@"; do
  start=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    echo "PASS $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $step ($(( $(date +%s) - start )) s)"
    tail -25 "$log_dir/$step.log"
  fi
done
exit $failed
