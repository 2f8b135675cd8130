#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_route.sh
# Detailed routing of the ECO with retries on pins without access point
# -----------------------------------------------------------------------------
# usage: eco_route.sh STEM RESULTS_DIR LOG_DIR COMMAND...
# STEM is 7_1 (closure ECO) or 8_1 (kit-update ECO). COMMAND runs
# flow/eco_route.tcl and takes DPR_ECO_STEM and RUN_LOG_NAME_STEM as its last
# arguments. Without STEM_edit.odb (the ECO made no placement edit) nothing
# runs. A try that stops with DRT-1231 adds its pin to STEM_reroute.txt, the
# third adds "all", so that the fourth routes every signal net from its
# guides, clock nets keeping their wires, which is reported; any other stop,
# or a fourth, fails the stage.
# After the route, scripts/route_diff.py counts the nets whose wires the try
# kept and rerouted, into LOG_DIR/STEM_route_diff.txt.
set -euo pipefail
stem=$1
results=$2
logs=$3
shift 3
if [ ! -f "$results/${stem}_edit.odb" ]; then
  echo "eco_route: no placement edit, nothing to route"
  exit 0
fi
rm -f "$results/${stem}_reroute.txt"
for try in 1 2 3 4; do
  if "$@" DPR_ECO_STEM=$stem RUN_LOG_NAME_STEM=${stem}_route_$try; then
    echo "eco_route: routed at try $try"
    if [ "$try" = 4 ]; then
      echo "eco_route: try 4 routed every signal net again from its guides; clock nets kept their wires"
    fi
    # Nets kept and rerouted, against the wires that the first try started
    # from (the ECO's database, its edited nets unrouted)
    python3 "$(dirname "$0")/../scripts/route_diff.py" \
      "$results/${stem}_route_1_before.def" "$results/${stem}_route_${try}_after.def" \
      --report "$logs/${stem}_route_diff.txt" | sed 's/^/eco_route: /'
    exit 0
  fi
  log="$logs/${stem}_route_$try.log"
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [ "$try" = 4 ]; then
    echo "eco_route: try $try failed (see $log)" >&2
    exit 1
  fi
  echo "eco_route: try $try stopped with DRT-1231 on $pin"
  echo "$pin" >> "$results/${stem}_reroute.txt"
  if [ "$try" = 3 ]; then
    echo all >> "$results/${stem}_reroute.txt"
  fi
done
exit 1
