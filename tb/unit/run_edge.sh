#!/usr/bin/env bash
# Edge finder unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/edge
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
seed=${SEED:-1}
mkdir -p "$build"

# Build and run one lane count
run_bench() {
  local lanes=$1
  local vectors=$build/vectors_$lanes
  echo "== edge bench, LANES=$lanes, seed $seed"
  python3 "$root/model/edge.py" vectors --out "$vectors" --seed "$seed" --rounds 24 --lanes "$lanes"
  read -r rounds expects lane_sizes < <(cut -d' ' -f1,2,3- "$vectors/sizes.txt")
  local plusargs="+vectors=$vectors +rounds=$rounds +expects=$expects"
  local lane=0
  for size in $lane_sizes; do
    plusargs="$plusargs +lane$lane=$size"
    lane=$((lane + 1))
  done
  echo "-- verilating"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-WIDTHEXPAND \
    +define+FUNCTIONAL -GLANES="$lanes" --top-module tg_edge_tb \
    --Mdir "$build/obj_$lanes" -o sim \
    "$root/tb/unit/tg_edge_tb.sv" "$root/rtl/tg_edge.sv" "$root/rtl/tg_sram_256x32.sv" \
    "$root/rtl/tg_clock_gate.sv" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$build/verilate_$lanes.log" 2>&1 || { cat "$build/verilate_$lanes.log"; exit 1; }
  echo "-- simulating"
  "$build/obj_$lanes/sim" $plusargs | tee "$build/sim_$lanes.log"
  grep -q "edge bench: PASS" "$build/sim_$lanes.log"
  echo "$plusargs" > "$build/plusargs_$lanes"
}

run_bench 2
run_bench 1
run_bench 3

# Corrupt one expected word and make sure the bench notices
echo "== edge bench, corrupted model output must fail"
vectors=$build/vectors_2
cp "$vectors/expect.hex" "$build/expect.saved"
python3 - "$build/expect.saved" "$vectors/expect.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
lines[4] = f"{int(lines[4], 16) ^ 1:012x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj_2/sim" $(cat "$build/plusargs_2") | tee "$build/sim_bad.log" | grep -q "edge bench: PASS"; then
  cp "$build/expect.saved" "$vectors/expect.hex"
  echo "edge bench: FAIL, corrupted expectation passed"
  exit 1
fi
cp "$build/expect.saved" "$vectors/expect.hex"
grep "ERROR" "$build/sim_bad.log" | head -3
echo "edge bench: corrupted expectation rejected as it should be"
echo "edge bench: all runs passed"
