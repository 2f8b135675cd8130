#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_fourstate.sh
# Four-state Icarus run of the deparser and its failing case
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-own}
work=${FOURSTATE_WORK:-$root/build/fourstate}/$mode
time_limit=${FOURSTATE_TIMEOUT:-600}

case "$mode" in
  own | kit-ram) ;;
  *)
    echo "usage: $0 [own|kit-ram]" >&2
    exit 2
    ;;
esac

fail() {
  echo "run_fourstate.sh: $*" >&2
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

kit_verilog=$FLOW_HOME/platforms/asap7/verilog
kit_sequential=$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_ram=$kit_verilog/fakeram_256x64.v
[ -f "$kit_sequential" ] || fail "missing $kit_sequential"

cd "$root"
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"

for file in "${rtl_files[@]}" sim/fakeram_256x64.v sim/fakeregfile_128x64.v scripts/fourstate/dpr_fourstate_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# =============================================================================
# Kit models
# =============================================================================

# The kit ships Verilog for the RVT flavour only. The RTL instantiates the LVT
# clock gate and reset flop, whose function is the same, so the RVT models are
# renamed at run time.
cell_models=$work/asap7_seq_lvt.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_sequential" > "$cell_models"
for cell in ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L; do
  grep -q "^module $cell " "$cell_models" || fail "no model of $cell in $cell_models"
done

# Icarus rejects the edge path without a data source in the kit RAM model's
# specify block, so the failing case uses a copy without that block. Its
# timing values are all zero and the function is untouched.
if [ "$mode" = own ]; then
  macro_models=(sim/fakeram_256x64.v sim/fakeregfile_128x64.v)
else
  [ -f "$kit_ram" ] || fail "missing $kit_ram"
  sed '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram_256x64.v"
  grep -q "<= (wd_in) | (mem\[addr_in\])" "$work/fakeram_256x64.v" || fail "no ORed write in the kit RAM model"
  grep -q "rd_out <= 'x" "$work/fakeram_256x64.v" || fail "no unknown read after an idle cycle in the kit RAM model"
  macro_models=("$work/fakeram_256x64.v" sim/fakeregfile_128x64.v)
fi

# =============================================================================
# Build and run
# =============================================================================

if ! iverilog -g2012 -o "$work/fourstate.vvp" -s dpr_fourstate_tb \
     "${rtl_files[@]}" "${macro_models[@]}" "$cell_models" scripts/fourstate/dpr_fourstate_tb.sv \
     > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  fail "the bench did not build ($work/build.log)"
fi

status=0
timeout "$time_limit" vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^(FOURSTATE|ERROR|FATAL)' "$work/run.log" || true

[ "$status" -eq 124 ] && fail "time-out after $time_limit s ($work/run.log)"
grep -q '^FOURSTATE \(PASS\|FAIL\)' "$work/run.log" || fail "no verdict in $work/run.log (exit $status)"

# =============================================================================
# Verdict
# =============================================================================

passed=0
if [ "$status" -eq 0 ] && grep -q '^FOURSTATE PASS' "$work/run.log" \
   && ! grep -qE '^(FOURSTATE FAIL|ERROR|FATAL)' "$work/run.log"; then
  passed=1
fi

if [ "$mode" = own ]; then
  [ "$passed" -eq 1 ] || fail "unknown control outputs or errors in the four-state run ($work/run.log)"
  echo "run_fourstate.sh: PASS, no unknown control output with the project's macro models"
  exit 0
fi

# The kit's RAM model must make the check fail on a control output
[ "$passed" -eq 0 ] || fail "the check passed with the kit's fakeram_256x64 model"
grep -q '^FOURSTATE UNKNOWN \(hv_ready\|pl_tready\|eg_tvalid\|eg_tlast\|eg_tkeep\|cfg_ack\|cfg_rdata\|rc_out_valid\) ' \
  "$work/run.log" || fail "the kit-model run failed without an unknown control output ($work/run.log)"
echo "run_fourstate.sh: PASS, the kit's fakeram_256x64 model makes the check fail as expected"
