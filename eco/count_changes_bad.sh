#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# count_changes_bad.sh
# Failing case of the ECO change count
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
frozen=${1:?usage: $0 FROZEN_ODB [WORK]}
work=${2:-$root/build/kit_eco_checks}
case_odb=$work/kit_eco_moved.odb

mkdir -p "$work"
rm -f "$case_odb"
DPR_FROZEN_ODB=$frozen DPR_CASE_ODB=$case_odb \
  openroad -no_init -no_splash -exit -threads 4 "$root/tests/cases/kit_eco_moved.tcl" > "$work/kit_eco_moved.log" 2>&1 || {
  cat "$work/kit_eco_moved.log"
  echo "count_changes_bad.sh: the failing case could not be built" >&2
  exit 1
}
grep '^kit_eco_moved:' "$work/kit_eco_moved.log"

status=0
DPR_FROZEN_ODB=$frozen DPR_ECO_ODB=$case_odb \
  openroad -no_init -no_splash -exit -threads 4 "$root/eco/count_changes.tcl" > "$work/count_changes_case.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|moved|changed)' "$work/count_changes_case.log"
rm -f "$case_odb"

if [ "$status" -eq 0 ]; then
  echo "count_changes_bad.sh: the count passed a database with 3% of its cells moved" >&2
  exit 1
fi
if ! grep -q '^FAIL  moved:' "$work/count_changes_case.log"; then
  echo "count_changes_bad.sh: no 'moved' failure in $work/count_changes_case.log" >&2
  exit 1
fi
echo "count_changes_bad.sh: the moved copy fails as expected"
