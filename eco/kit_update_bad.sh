#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# kit_update_bad.sh
# Failing cases of the kit update script
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/kit_update_cases}
python=${PYTHON:-python3}

# $1 case name, $2 text the failure must hold, $3... arguments
expect_failure() {
  local name=$1 says=$2
  shift 2
  local output=$work/$name
  rm -rf "$output"
  local status=0
  "$python" "$root/eco/kit_update.py" --output "$output" "$@" > "$output.log" 2>&1 || status=$?
  cat "$output.log"
  if [ "$status" -eq 0 ]; then
    echo "kit_update_bad.sh: $name passed" >&2
    exit 1
  fi
  if ! grep -q "FAIL: .*$says" "$output.log"; then
    echo "kit_update_bad.sh: $name failed without '$says'" >&2
    exit 1
  fi
  if [ -e "$output/dont_use.txt" ]; then
    echo "kit_update_bad.sh: $name left a banned list behind" >&2
    exit 1
  fi
}

mkdir -p "$work"
expect_failure no_slvt "no SLVT flop found" --liberty "$root/tests/cases/kit_update_no_slvt_SEQ_LVT_SS.lib"
expect_failure unknown_layer "unknown layer Metal 11" --rules "$root/tests/cases/kit_update_unknown_layer.rules"
echo "kit_update_bad.sh: both faulty inputs fail as expected"
