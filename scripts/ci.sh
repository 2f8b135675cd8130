#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps with a pass and fail count
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step runs even when an earlier one failed, except where a step needs
# the placed database, which a failed flow step leaves missing.
steps=(
  "test-model"
  "function"
  "fourstate"
  "fourstate-bad"
  "ci-flow"
  "early"
  "check-floorplan"
  "check-floorplan-bad"
  "check-cells-ci"
  "check-cells-bad-ci"
)

passed=0
failed=0
failed_steps=""
for step in "${steps[@]}"; do
  echo "=== ci step: $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    verdict=FAIL
  fi
  tail -n 15 "build/ci/$step.log"
  echo "=== ci step: $step $verdict in $(( $(date +%s) - start )) s"
done

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
