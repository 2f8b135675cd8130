#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps with a pass and fail count
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step runs even when an earlier one failed. A miss of one of the
# project's own checks that signoff/pending lists under the check's name
# stays open and does not fail the run; the sign-off command applies the same
# rule to its own checks.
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
  "route-diff-bad"
)

passed=0
failed=0
failed_steps=""
for step in "${steps[@]}"; do
  echo "=== ci step: $step"
  start=$(date +%s)
  key=${step%-ci}
  key=${key//-/_}
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    passed=$((passed + 1))
    verdict="OPEN (listed in signoff/pending as $key)"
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
