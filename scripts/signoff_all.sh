#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh
# Sign-off command and the project's own checks on the final layout
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/dpr/eco
logs=build/signoff_all
mkdir -p "$logs"

# Own checks, each with its failing case. A miss that signoff/pending lists
# under the step's name stays open, and any other miss fails the run. The
# sign-off command runs beside them, since it takes the longest.
steps=(
  "fourstate"
  "fourstate-bad"
  "scan-shift NETLIST=$results/6_final.v"
  "scan-shift-bad NETLIST=$results/6_final.v"
  "check-cells DB=$results/6_final.odb"
  "check-cells-bad DB=$results/6_final.odb"
  "check-floorplan"
)

unlisted=0
judge() {
  local name=$1 status=$2
  local key=${name//-/_}
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    echo "OPEN  $name (listed in signoff/pending as $key)"
  else
    echo "FAIL  $name, see $logs/$name.log"
    unlisted=$((unlisted + 1))
  fi
}

make --no-print-directory signoff-run > "$logs/signoff-run.log" 2>&1 &
signoff_pid=$!

for step in "${steps[@]}"; do
  name=${step%% *}
  status=0
  make --no-print-directory $step > "$logs/$name.log" 2>&1 || status=$?
  judge "$name" "$status"
done

status=0
wait "$signoff_pid" || status=$?
judge "signoff-run" "$status"

grep -E "^SIGNOFF " "$logs/signoff-run.log" || echo "signoff-run: no verdict line"
exit "$unlisted"
