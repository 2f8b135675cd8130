#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# port_skew.sh
# Port-register clock arrival check at three corners, and its failing case
# -----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ $# -ne 4 ]; then
  echo "usage: $0 ODB RULES OUT_DIR check|case" >&2
  exit 2
fi
odb=$1
rules=$2
out=$3
mode=$4
limit=${SKEW_LIMIT_PS:-30}
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
views=${VIEWS_DIR:-build/flow/views}
mkdir -p "$out"

# Liberty of one corner: kit name, macro view name
libraries() {
  local corner=$1 view=$2 vt
  for vt in LVT RVT SLVT; do
    echo "$kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
  done
  echo "$views/fakeram_256x64_$view.lib"
  echo "$views/fakeregfile_128x64_$view.lib"
}

# One session a corner: $1 database, $2 corner, $3 macro view, $4 report stem
session() {
  DPR_SKEW_ODB=$1 DPR_SKEW_CORNER=$2 DPR_SKEW_PARASITICS=extract:$rules \
    DPR_SKEW_LIMIT_PS=$limit DPR_SKEW_LIBS="$(libraries "$2" "$3" | tr '\n' ' ')" \
    DPR_SKEW_REPORT=$out/$4_$2.txt \
    openroad -no_init -no_splash -exit -threads 4 scripts/port_skew.tcl > "$out/$4_$2.log" 2>&1
}

if [ "$mode" = check ]; then
  failed=0
  for pair in SS:slow TT:typ FF:fast; do
    corner=${pair%%:*}
    if session "$odb" "$corner" "${pair#*:}" port_skew; then
      echo "PASS  $corner"
    else
      echo "FAIL  $corner, see $out/port_skew_$corner.log"
      failed=1
    fi
    grep -E "^(PASS|FAIL|flops)" "$out/port_skew_$corner.txt" 2>/dev/null || tail -5 "$out/port_skew_$corner.log"
  done
  exit "$failed"
fi

if [ "$mode" != case ]; then
  echo "usage: $0 ODB RULES OUT_DIR check|case" >&2
  exit 2
fi

# Failing case: one output register clocked late by four buffers, at SS
DPR_SKEW_SOURCE_ODB=$odb DPR_SKEW_CASE_ODB=$out/late_register.odb \
  openroad -no_init -no_splash -exit tests/cases/port_skew_late_register.tcl > "$out/late_register.log" 2>&1 || {
  tail -5 "$out/late_register.log"
  echo "port_skew.sh: the case database was not written" >&2
  exit 1
}
status=0
session "$out/late_register.odb" SS slow case || status=$?
cat "$out/case_SS.txt" 2>/dev/null
rm -f "$out/late_register.odb"
if [ "$status" -eq 0 ]; then
  echo "port_skew.sh: the check passed a register clocked late" >&2
  exit 1
fi
latest=$(sed -n 's/^FAIL  against the all mean: .*, latest +[0-9.]* ps (\([^)]*\)),.*/\1/p' "$out/case_SS.txt")
if [[ "$latest" != "u_beat_asm.u_out.q[0]"* ]]; then
  echo "port_skew.sh: the case failed, but not with u_beat_asm.u_out.q[0] as the latest register" >&2
  tail -5 "$out/case_SS.log" >&2
  exit 1
fi
echo "port_skew.sh: the late register fails the check as expected"
