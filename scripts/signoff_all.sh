#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh
# Sign-off command and the project's own checks on both levels: dpr (the
# first sign-off's database, variant eco) and dpr_eco (the kit-update ECO on
# it, variant kit_eco)
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/dpr/eco
kit_results=build/flow/results/asap7/dpr/kit_eco
banned=build/flow/kit_update/dont_use.txt
logs=build/signoff_all
mkdir -p "$logs"

unlisted=0

# A step is NAME:MAKE-ARGUMENTS. A miss that signoff/pending lists under the
# step's name (dashes as underscores) stays open; any other miss fails the run.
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

run_steps() {
  local step name status
  for step in "$@"; do
    name=${step%%:*}
    status=0
    make --no-print-directory ${step#*:} > "$logs/$name.log" 2>&1 || status=$?
    judge "$name" "$status"
  done
}

# The sign-off command runs beside the own checks, since it takes the longest
wait_signoff() {
  local name=$1 pid=$2 status=0
  wait "$pid" || status=$?
  judge "$name" "$status"
  grep -E "^SIGNOFF " "$logs/$name.log" || echo "$name: no verdict line"
}

# -----------------------------------------------------------------------------
# Level dpr
# -----------------------------------------------------------------------------

make --no-print-directory signoff-run > "$logs/signoff-run.log" 2>&1 &
signoff_pid=$!

# Own checks, each with its failing case. The kit-update ECO is built beside
# them, from the database that this level signs off.
run_steps \
  "fourstate:fourstate" \
  "fourstate-bad:fourstate-bad" \
  "scan-shift:scan-shift NETLIST=$results/6_final.v" \
  "scan-shift-bad:scan-shift-bad NETLIST=$results/6_final.v" \
  "check-cells:check-cells DB=$results/6_final.odb" \
  "check-cells-bad:check-cells-bad DB=$results/6_final.odb" \
  "check-floorplan:check-floorplan" \
  "kit-update-bad:kit-update-bad" \
  "kit-eco:kit-eco"

# -----------------------------------------------------------------------------
# Level dpr_eco
# -----------------------------------------------------------------------------

# Its sign-off starts as soon as the ECO is built and runs beside that of dpr
kit_pid=""
if [ -f "$kit_results/6_final.gds" ]; then
  make --no-print-directory kit-eco-signoff > "$logs/kit-eco-signoff.log" 2>&1 &
  kit_pid=$!
  # The four-state run takes the RTL, which the ECO leaves as it is, so the
  # run above stands for this level too
  run_steps \
    "kit-eco-check-cells:check-cells DB=$kit_results/6_final.odb BANNED_LIST=$banned" \
    "kit-eco-check-cells-bad:check-cells-bad DB=$kit_results/6_final.odb BANNED_LIST=$banned" \
    "kit-eco-scan-shift:scan-shift NETLIST=$kit_results/6_final.v" \
    "kit-eco-scan-shift-bad:scan-shift-bad NETLIST=$kit_results/6_final.v" \
    "kit-eco-port-skew:port-skew SKEW_ODB=$kit_results/6_final.odb SKEW_RULES=build/flow/kit_update/rcx_patterns_update.rules SKEW_OUT=build/port_skew/dpr_eco" \
    "kit-eco-count:kit-eco-count" \
    "kit-eco-count-bad:kit-eco-count-bad"
else
  echo "FAIL  kit-eco-signoff: $kit_results/6_final.gds was not built"
  unlisted=$((unlisted + 1))
fi

# Port registers of level dpr against the mean, while both sign-off runs go on
run_steps \
  "port-skew:port-skew SKEW_ODB=$results/6_final.odb SKEW_OUT=build/port_skew/dpr" \
  "port-skew-bad:port-skew-bad SKEW_ODB=$results/6_final.odb SKEW_OUT=build/port_skew/dpr"

wait_signoff signoff-run "$signoff_pid"
if [ -n "$kit_pid" ]; then
  wait_signoff kit-eco-signoff "$kit_pid"
fi

exit "$unlisted"
