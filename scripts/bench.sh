#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/bench
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Read the sources, the runs and the clock period from design.json
eval "$(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print("rtl=(" + " ".join(design["files"]) + ")")
print("bench_files=(" + " ".join(bench["files"]) + ")")
print("bench_top=" + bench["top"])
print("runs=(" + " ".join("'" + entry + "'" for entry in bench["plusargs"]) + ")")
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
EOF
)"
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench: design.json lists no runs"
  exit 1
fi

# Build with the kit models of the four SRAM macros and the clock gate cell
if [ "${BENCH_BUILD:-1}" = 1 ]; then
  echo "bench: building $bench_top with Verilator"
  rm -rf "$out/obj"
  mkdir -p "$out"
  start=$(date +%s)
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    +define+FUNCTIONAL --x-assign unique --x-initial unique \
    --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$bench_top" --Mdir "$out/obj" -o bench \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "${rtl[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || {
      grep -m 5 "%Error" "$out/build.log" || tail -5 "$out/build.log"
      echo "bench: build failed, see $out/build.log"
      exit 1
    }
  echo "bench: built in $(( $(date +%s) - start )) s"
fi

# Run every entry, each with a time limit, and read its verdict
mkdir -p "$out/logs"
passed=0
failed=0
summary=()
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/${name//[^A-Za-z0-9_,=]/_}.log"
  echo "bench: run $name"
  run_start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $entry "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log" || echo "  exit status $status, last line: $last"
  fi
  grep '^FIGURE ' "$log" || true
  summary+=("$(printf '%-22s %-5s %6.2f s' "$name" "$verdict" "$seconds")")
done

echo "bench: summary"
printf '  %s\n' "${summary[@]}"
printf '  %-22s %12.2f s\n' "total" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
