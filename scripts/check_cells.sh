#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_cells.sh
# Cell check on a database, and its failing case
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/asap7/dpr/base/3_place.odb}
mode=${2:-check}
banned_list=${DPR_DONT_USE:-$root/build/flow/dont_use.txt}
work=${CHECK_WORK:-$root/build/checks}

if [ "$mode" = check ]; then
  DPR_CELLS_ODB=$database DPR_DONT_USE=$banned_list \
    openroad -no_init -exit -threads 2 "$root/scripts/check_cells.tcl"
  exit
fi

if [ "$mode" != case ]; then
  echo "usage: $0 [ODB] [check|case]" >&2
  exit 2
fi

# Failing case: banned and SLVT flops, four-input AOI, SLVT clock buffer, SLVT share
mkdir -p "$work"
rm -f "$work/cells_banned.odb"
DPR_CELLS_ODB=$database DPR_CASE_ODB=$work/cells_banned.odb \
  openroad -no_init -exit -threads 2 "$root/tests/cases/cells_banned.tcl" > "$work/cells_banned.log" 2>&1 || {
  cat "$work/cells_banned.log"
  echo "check_cells.sh: the failing case could not be built" >&2
  exit 1
}
grep '^cells_banned:' "$work/cells_banned.log"

status=0
DPR_CELLS_ODB=$work/cells_banned.odb DPR_DONT_USE=$banned_list \
  openroad -no_init -exit -threads 2 "$root/scripts/check_cells.tcl" > "$work/check_case.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|check_cells|      )' "$work/check_case.log"

if [ "$status" -eq 0 ]; then
  echo "check_cells.sh: the check passed the faulty database" >&2
  exit 1
fi
for item in slvt_share banned lvt_clocked; do
  if ! grep -q "^FAIL  $item:" "$work/check_case.log"; then
    echo "check_cells.sh: no '$item' failure in $work/check_case.log" >&2
    exit 1
  fi
done
# The check lists only the first ten cells of an item, so the planted clock
# buffer is found by the item's count of clock buffers, not by its name.
if ! grep -Eq '^FAIL  lvt_clocked: .* [1-9][0-9]* of [0-9]+ clock buffers not LVT' "$work/check_case.log"; then
  echo "check_cells.sh: the planted clock buffer was not found" >&2
  exit 1
fi
echo "check_cells.sh: the faulty database fails as expected"
