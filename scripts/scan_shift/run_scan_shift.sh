#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_scan_shift.sh
# Builds and runs the scan shift flush on a netlist
# -----------------------------------------------------------------------------

set -euo pipefail

mode=normal
if [[ ${1:-} == --break ]]; then
  mode=break
  shift
fi
netlist=${1:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$root/build/scan/shift_$mode
threads=4

if [[ -z $netlist || ! -f $netlist ]]; then
  echo "scan-shift: FAIL, netlist '${netlist}' is missing"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------

# Ties the scan input of the flop in the middle of the netlist low, which cuts
# one chain there
if [[ $mode == break ]]; then
  links=$(grep -c '\.SI(' "$netlist" || true)
  if (( links == 0 )); then
    echo "scan-shift: FAIL, $netlist has no scan input to cut"
    exit 1
  fi
  line=$(grep -n '\.SI(' "$netlist" | sed -n "$(( links / 2 + 1 ))p" | cut -d: -f1)
  sed "${line}s/\.SI([^)]*)/.SI(1'b0)/" "$netlist" > "$work/dpr_broken.v"
  echo "scan-shift: cut the scan input at line $line of $netlist: $(sed -n "${line}p" "$netlist" | tr -s ' ')"
  netlist=$work/dpr_broken.v
fi

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Masters used, from instance lines such as ' SDFHx1_ASAP7_75t_L \name  (.CLK(...'
awk '/^ [A-Za-z_]/ && $3 ~ /^\(/ { print $1 }' "$netlist" | sort | uniq -c > "$work/masters.txt"
flops=$(awk '$2 ~ /^SDF/ { total += $1 } END { print total + 0 }' "$work/masters.txt")
if (( flops == 0 )); then
  echo "scan-shift: FAIL, no scan flop in $netlist"
  exit 1
fi

# Functional models from the kit's Liberty, one file per Vt and cell group.
# opt drops the unused inverted state that read_liberty gives every flop.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    libraries+=($kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
yosys -q -l "$work/yosys.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") opt -purge; opt_clean -purge; write_verilog -noattr $work/cells.v"

# Liberty leaves out the clock gates; cells without pins get an empty module
sources=("$work/cells.v")
while read -r count master; do
  if grep -q "^module $master(" "$work/cells.v"; then
    continue
  fi
  case $master in
    ICG*)
      cat >> "$work/extra_cells.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
      ;;
    fakeram_256x64 | fakeregfile_128x64)
      sources+=("$root/sim/$master.v")
      ;;
    *)
      if grep -E "^ $master " "$netlist" | grep -qv '();'; then
        echo "scan-shift: FAIL, no model for $master ($count instances)"
        exit 1
      fi
      echo "module $master; endmodule" >> "$work/extra_cells.v"
      ;;
  esac
done < "$work/masters.txt"
if [[ -f $work/extra_cells.v ]]; then
  sources+=("$work/extra_cells.v")
fi

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# The flush runs in under a second, so build time is what counts. Without the
# DFG pass and with unoptimized C++ the build took 3 minutes instead of 11.
start=$(date +%s)
verilator --binary --timing -j $threads --timescale 1ns/1ps -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  --top-module dpr_scan_tb -Mdir "$work/obj" -o sim \
  "${sources[@]}" "$netlist" "$root/scripts/scan_shift/dpr_scan_tb.sv" > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; echo "scan-shift: FAIL, Verilator could not build the netlist"; exit 1; }
built=$(date +%s)

set +e
"$work/obj/sim" +flops="$flops" +verilator+seed+1 > "$work/sim.log" 2>&1
status=$?
set -e
finished=$(date +%s)
grep '^scan-shift' "$work/sim.log" || true
echo "scan-shift: $(wc -l < "$work/masters.txt") masters, $flops scan flops," \
  "build $(( built - start )) s, run $(( finished - built )) s, log $work/sim.log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

passed=0
if (( status == 0 )) && grep -q '^scan-shift: PASS' "$work/sim.log"; then
  passed=1
fi

if [[ $mode == normal ]]; then
  (( passed )) || { echo "scan-shift: FAIL"; exit 1; }
  exit 0
fi

# The cut must show up as exactly one chain without a shifted copy
broken=$(grep -c 'shows no shifted copy' "$work/sim.log" || true)
if (( passed == 0 && broken == 1 )); then
  echo "scan-shift-bad: PASS, the flush failed on the cut chain"
  exit 0
fi
echo "scan-shift-bad: FAIL, expected one broken chain, the flush reported $broken (exit $status)"
exit 1
