#!/usr/bin/env bash
# Solver unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/solver}/unit
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
seed=${SEED:-1}
vectors=$build/vectors
mkdir -p "$build"

# Check the model and write its vectors
echo "== solver model self check"
python3 "$root/model/solver.py" check --count "${COUNT:-200}"
echo "== solver vectors, seed $seed"
python3 "$root/model/solver.py" vectors --out "$vectors" --seed "$seed"
read -r jobs _ < "$vectors/sizes.txt"

echo "== verilating"
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  +define+FUNCTIONAL --top-module tg_solver_tb --Mdir "$build/obj" -o sim \
  "$root/tb/unit/tg_solver_tb.sv" "$root/rtl/tg_solver.sv" "$root/rtl/tg_job_control.sv" \
  "$root/rtl/tg_solver_mac.sv" "$root/rtl/tg_solver_multiplier.sv" "$root/rtl/tg_divider.sv" \
  "$root/rtl/tg_sram_64x64.sv" "$root/rtl/tg_clock_gate.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

echo "== simulating $jobs jobs"
"$build/obj/sim" +vectors="$vectors" +jobs="$jobs" | tee "$build/sim.log"
grep -q "solver bench: PASS" "$build/sim.log"

# Flip one bit of one expected homography and make sure the bench notices
echo "== solver bench, corrupted model output must fail"
cp "$vectors/history.hex" "$build/history.saved"
python3 - "$build/history.saved" "$vectors/history.hex" <<'FLIP'
import sys
lines = open(sys.argv[1]).read().split()
lines[2] = f"{int(lines[2], 16) ^ 1:064x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
FLIP
if "$build/obj/sim" +vectors="$vectors" +jobs="$jobs" > "$build/sim_bad.log"; then :; fi
cp "$build/history.saved" "$vectors/history.hex"
if grep -q "solver bench: PASS" "$build/sim_bad.log"; then
  echo "solver bench: FAIL, corrupted expectation passed"
  exit 1
fi
grep "ERROR" "$build/sim_bad.log" | head -3
echo "solver bench: corrupted expectation rejected as it should be"
echo "solver bench: all runs passed"
