#!/usr/bin/env bash
# Lane rate measurement
set -euo pipefail

cd "$(dirname "$0")/.."
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "usage: scripts/lane_rate.sh RTL_DIR [CASE ...]"
  exit 2
fi
rtl_dir=${1%/}
shift
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
target=0.75
tag=$(echo "$rtl_dir" | tr '/' '_')
out=build/lane_rate
cases=$out/cases
started=$(date +%s)

# Take the RTL list of design.json from the given folder
eval "$(RTL_DIR="$rtl_dir" python3 - <<'EOF'
import json
import os
design = json.load(open("design.json"))
folder = os.environ["RTL_DIR"]
print("rtl=(" + " ".join(os.path.join(folder, os.path.basename(name)) for name in design["files"]) + ")")
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
EOF
)"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
echo "lane_rate: RTL from $rtl_dir, commit $commit"
if [ "$rtl_dir" = rtl ] && [ -n "$(git status --porcelain rtl 2>/dev/null)" ]; then
  echo "lane_rate: rtl/ differs from commit $commit"
fi

# Write the case vectors
echo "lane_rate: writing the case vectors"
python3 model/lane_rate_cases.py --out "$cases"

# Build with the kit models of the four SRAM macros and the clock gate cell
echo "lane_rate: building lane_rate_tb with Verilator"
obj=$out/obj_$tag
rm -rf "$obj"
mkdir -p "$out/logs_$tag"
build_start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  +define+FUNCTIONAL --x-assign unique --x-initial unique \
  --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module lane_rate_tb --Mdir "$obj" -o bench \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "${rtl[@]}" tb/lane_rate_tb.sv > "$out/build_$tag.log" 2>&1 || {
    grep -m 5 "%Error" "$out/build_$tag.log" || tail -5 "$out/build_$tag.log"
    echo "lane_rate: build failed, see $out/build_$tag.log"
    exit 1
  }
echo "lane_rate: built in $(( $(date +%s) - build_start )) s"

# Walk every listed case under both CTRL.PRIO values
table=$out/$tag.txt
printf '%-26s %4s %11s %9s %7s %6s  %s\n' case PRIO WALK_CYCLES CONFLICTS MODULES RATE verdict > "$table"
below=()
errors=()
worst=""
worst_rate=2
while read -r name prio expected _; do
  case "$name" in "#"*|"") continue ;; esac
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  log=$out/logs_$tag/${name}_prio$prio.log
  status=0
  timeout 300 "$obj/bench" "+case=$name" "+prio=$prio" "+cases=$cases" "+period_ns=$period_ns" < /dev/null > "$log" 2>&1 || status=$?
  line=$(grep '^LANE_RATE ' "$log" || true)
  if [ "$status" != 0 ] || [ -z "$line" ] || ! grep -q '^BENCH PASS' "$log"; then
    grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log" || echo "  exit status $status"
    errors+=("$name PRIO $prio: bench failed")
    printf '%-26s %4s %11s %9s %7s %6s  %s\n' "$name" "$prio" - - - - "bench failed" | tee -a "$table"
    continue
  fi
  read -r _ _ _ _ _ walk_cycles _ conflicts _ modules _ rate <<< "$line"
  verdict=met
  if awk -v modules="$modules" -v cycles="$walk_cycles" -v target="$target" 'BEGIN { exit !(modules < target * cycles) }'; then
    verdict="below $target"
    below+=("$name PRIO $prio ($rate)")
  fi
  if [ "$expected" != 0 ] && [ "$walk_cycles" != "$expected" ]; then
    verdict="$verdict, expected $expected cycles"
    errors+=("$name PRIO $prio: WALK_CYCLES $walk_cycles, expected $expected")
  fi
  if awk -v rate="$rate" -v worst="$worst_rate" 'BEGIN { exit !(rate < worst) }'; then
    worst_rate=$rate
    worst="$name PRIO $prio"
  fi
  printf '%-26s %4s %11s %9s %7s %6.3f  %s\n' "$name" "$prio" "$walk_cycles" "$conflicts" "$modules" "$rate" \
    "$verdict" | tee -a "$table"
done < "$cases/walks.txt"

# Check that every named case was walked
for name in "$@"; do
  if ! grep -q "^$name " "$cases/walks.txt"; then
    errors+=("$name: no such case")
  fi
done

# Give the verdict
echo "lane_rate: table in $table, $(( $(date +%s) - started )) s in all"
if [ -n "$worst" ]; then
  echo "lane_rate: worst $worst at $worst_rate"
fi
status=0
for entry in "${errors[@]}"; do
  echo "lane_rate: FAIL $entry"
  status=1
done
for entry in "${below[@]}"; do
  echo "lane_rate: FAIL $entry is below $target"
  status=1
done
if [ "$status" = 0 ]; then
  echo "lane_rate: PASS every walk at $target or above"
fi
exit $status
