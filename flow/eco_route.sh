#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_route.sh
# Detailed routing of the ECO with retries on pins without access point
# -----------------------------------------------------------------------------
# usage: eco_route.sh RESULTS_DIR LOG_DIR COMMAND...
# COMMAND runs flow/eco_route.tcl and takes RUN_LOG_NAME_STEM as its last
# argument. Without 7_1_edit.odb (the ECO made no placement edit) nothing
# runs. A try that stops with DRT-1231 adds its pin to 7_1_reroute.txt, the
# third adds "all"; any other stop, or a fourth, fails the stage.
set -euo pipefail
results=$1
logs=$2
shift 2
if [ ! -f "$results/7_1_edit.odb" ]; then
  echo "eco_route: no placement edit, nothing to route"
  exit 0
fi
rm -f "$results/7_1_reroute.txt"
for try in 1 2 3 4; do
  if "$@" RUN_LOG_NAME_STEM=7_1_route_$try; then
    echo "eco_route: routed at try $try"
    exit 0
  fi
  log="$logs/7_1_route_$try.log"
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [ "$try" = 4 ]; then
    echo "eco_route: try $try failed (see $log)" >&2
    exit 1
  fi
  echo "eco_route: try $try stopped with DRT-1231 on $pin"
  echo "$pin" >> "$results/7_1_reroute.txt"
  if [ "$try" = 3 ]; then
    echo all >> "$results/7_1_reroute.txt"
  fi
done
exit 1
