#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# route_diff_bad.sh
# Passes only when scripts/route_diff.py counts the cases of tests/cases right
# -----------------------------------------------------------------------------
# route_diff_clock_moved.def has the clock net moved by one track, the signal
# net written again in another order (kept) and the spare net newly routed;
# route_diff_malformed.def has a diagonal segment. With --fail-clock the first
# must exit with 1, the second with 2, and the unchanged file with 0.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/route_diff_cases}
mkdir -p "$work"
cases=tests/cases
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  python3 scripts/route_diff.py "$@" --report "$work/$name.txt" --fail-clock > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "route_diff_bad: $name exited with $got, expected $want"
    failed=1
  else
    echo "route_diff_bad: $name exited with $got as expected"
  fi
}

expect 0 unchanged $cases/route_diff_before.def $cases/route_diff_before.def
expect 1 clock_moved $cases/route_diff_before.def $cases/route_diff_clock_moved.def
expect 2 malformed $cases/route_diff_before.def $cases/route_diff_malformed.def

# The counts of the moved case
for line in "kept                     1" "rerouted                 1" \
            "routed_new_or_unrouted   1" "clock_rerouted           1"; do
  if ! grep -qx "$line" "$work/clock_moved.txt"; then
    echo "route_diff_bad: clock_moved report lacks '$line'"
    failed=1
  fi
done
exit $failed
