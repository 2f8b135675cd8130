#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_floorplan.sh
# Floorplan check on a placed database, and its failing case
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/flow/results/asap7/dpr/base/3_3_place_gp.odb}
mode=${2:-check}
entry=${DPR_ENTRY_ODB:-$(dirname "$placed")/2_floorplan.odb}
work=${CHECK_WORK:-$root/build/floorplan_check}

if [ "$mode" = check ]; then
  DPR_PLACED_ODB=$placed DPR_ENTRY_ODB=$entry openroad -no_init -exit "$root/scripts/check_floorplan.tcl"
  exit
fi

if [ "$mode" != case ]; then
  echo "usage: $0 [PLACED_ODB] [check|case]" >&2
  exit 2
fi

# Failing case: moved macro and pin, settings off target
mkdir -p "$work"
DPR_PLACED_ODB=$placed DPR_CASE_ODB=$work/misplaced.odb \
  openroad -no_init -exit "$root/tests/cases/floorplan_misplaced.tcl" > "$work/misplaced.log" 2>&1

status=0
DPR_PLACED_ODB=$work/misplaced.odb DPR_ENTRY_ODB=$entry DPR_FLOW_CONFIG=$root/tests/cases/floorplan_settings.mk \
  openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"

if [ "$status" -eq 0 ]; then
  echo "check_floorplan.sh: the check passed a misplaced database" >&2
  exit 1
fi
for item in settings layers clearance heights; do
  if ! grep -q "^FAIL  $item:" "$work/check.log"; then
    echo "check_floorplan.sh: no '$item' failure in $work/check.log" >&2
    exit 1
  fi
done
echo "check_floorplan.sh: the misplaced case fails as expected"
