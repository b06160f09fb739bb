#!/usr/bin/env bash
# Round and walk timing
set -euo pipefail

cd "$(dirname "$0")/.."
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
out=build/round_timing
cases=${ROUND_TIMING_CASES:-tests/cases}
three_lane_cases=${ROUND_TIMING_THREE_LANES-workload}
started=$(date +%s)

# Read the RTL list and the clock period from design.json
eval "$(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
print("rtl=(" + " ".join(design["files"]) + ")")
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
EOF
)"
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
echo "round_timing: RTL commit $commit, cases from $cases"
if [ -n "$(git status --porcelain rtl 2>/dev/null)" ]; then
  echo "round_timing: rtl/ differs from commit $commit"
fi

# Take the named cases, or every case that refines and walks
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for file in "$cases"/*.txt; do
    name=$(basename "$file" .txt)
    case "$name" in *_b) continue ;; esac
    refine=$(grep -m 1 '// REFINE$' "$file" | cut -c 1-8)
    checks=$(grep -m 1 '// checks' "$file" | cut -c 1-8)
    if [ $((16#${refine:-0})) -gt 0 ] && [ $((16#${checks:-0} & 4)) -ne 0 ]; then
      names+=("$name")
    fi
  done
fi
echo "round_timing: cases ${names[*]}"

# Build one bench per lane count with the kit models of the four SRAM macros and the clock gate cell
build() {
  local lanes=$1
  local obj=$out/obj_lanes$lanes
  local build_start
  echo "round_timing: building round_timing_tb with LANES $lanes"
  rm -rf "$obj"
  mkdir -p "$out"
  build_start=$(date +%s)
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    +define+FUNCTIONAL --x-assign unique --x-initial unique \
    --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module round_timing_tb -GLANES="$lanes" --Mdir "$obj" -o bench \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "${rtl[@]}" tb/round_timing_tb.sv > "$out/build_lanes$lanes.log" 2>&1 || {
      grep -m 5 "%Error" "$out/build_lanes$lanes.log" || tail -5 "$out/build_lanes$lanes.log"
      echo "round_timing: build failed, see $out/build_lanes$lanes.log"
      exit 1
    }
  echo "round_timing: built in $(( $(date +%s) - build_start )) s"
}

build 2
if [ -n "$three_lane_cases" ]; then
  build 3
fi

# List the jobs: every case at two lanes, the prio case under both CTRL.PRIO values, and the three-lane cases
jobs=()
for name in "${names[@]}"; do
  jobs+=("2 $name 0")
  if [ "$name" = prio ]; then
    jobs+=("2 $name 1")
  fi
done
for name in $three_lane_cases; do
  jobs+=("3 $name 0" "3 $name 1")
done

# Run every job and keep its figure lines
mkdir -p "$out/logs"
figures=$out/figures.txt
: > "$figures"
errors=()
for entry in "${jobs[@]}"; do
  read -r lanes name prio <<< "$entry"
  log=$out/logs/${name}_lanes${lanes}_prio$prio.log
  echo "round_timing: run $name, LANES $lanes, PRIO $prio"
  status=0
  timeout 600 "$out/obj_lanes$lanes/bench" "+case=$name" "+prio=$prio" "+cases=$cases" "+period_ns=$period_ns" \
    < /dev/null > "$log" 2>&1 || status=$?
  if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log" || echo "  exit status $status, see $log"
    errors+=("$name LANES $lanes PRIO $prio")
    continue
  fi
  grep '^ROUND \|^WALK ' "$log" | tee -a "$figures"
done

# Give the verdict
echo "round_timing: figures in $figures, $(( $(date +%s) - started )) s in all"
status=0
for entry in "${errors[@]}"; do
  echo "round_timing: FAIL $entry: bench failed"
  status=1
done
if [ "$status" = 0 ]; then
  echo "round_timing: PASS, ${#jobs[@]} jobs measured"
fi
exit $status
