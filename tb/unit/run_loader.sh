#!/usr/bin/env bash
# Loader unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/loader
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
seed=${SEED:-1}
regions=5
vectors=$build/vectors
mkdir -p "$build"

echo "== loader model self check"
python3 "$root/model/loader.py" check

echo "== loader vectors, seed $seed"
python3 "$root/model/loader.py" vectors --out "$vectors" --seed "$seed" --regions "$regions"

# The cell library carries specify blocks that Verilator skips
echo "-- verilating"
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-WIDTHEXPAND \
  +define+FUNCTIONAL -GREGIONS="$regions" --top-module tg_loader_tb --Mdir "$build/obj" -o sim \
  "$root/tb/unit/tg_loader_tb.sv" "$root/rtl/tg_loader.sv" "$root/rtl/tg_bank.sv" \
  "$root/rtl/tg_reset_sync.sv" "$root/rtl/tg_clock_gate.sv" \
  "$root/rtl/tg_sram_512x64.sv" "$root/rtl/tg_sram_256x16.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

echo "-- simulating"
"$build/obj/sim" +vectors="$vectors" | tee "$build/sim.log"
grep -q "loader bench: PASS" "$build/sim.log"

# Corrupt one expected bank word and make sure the bench notices
echo "== loader bench, corrupted model output must fail"
cp "$vectors/region0_banks.hex" "$build/banks.saved"
python3 - "$build/banks.saved" "$vectors/region0_banks.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
lines[700] = f"{int(lines[700], 16) ^ (1 << 40):016x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj/sim" +vectors="$vectors" | tee "$build/sim_bad.log" | grep -q "loader bench: PASS"; then
  cp "$build/banks.saved" "$vectors/region0_banks.hex"
  echo "loader bench: FAIL, corrupted expectation passed"
  exit 1
fi
cp "$build/banks.saved" "$vectors/region0_banks.hex"
grep "ERROR" "$build/sim_bad.log" | head -3
echo "loader bench: corrupted expectation rejected as it should be"

# Remove one LAST mark from the framed stream and make sure the bench notices
echo "== loader bench, missing LAST expectation must fail"
cp "$vectors/stream.hex" "$build/stream.saved"
python3 - "$build/stream.saved" "$vectors/stream.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
index = next(index for index, line in enumerate(lines) if int(line, 16) >> 66 & 1)
lines[index] = f"{int(lines[index], 16) & ~(1 << 66):017x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj/sim" +vectors="$vectors" | tee "$build/sim_framing.log" | grep -q "loader bench: PASS"; then
  cp "$build/stream.saved" "$vectors/stream.hex"
  echo "loader bench: FAIL, missing LAST expectation passed"
  exit 1
fi
cp "$build/stream.saved" "$vectors/stream.hex"
grep "ERROR" "$build/sim_framing.log" | head -3
echo "loader bench: missing LAST expectation rejected as it should be"
echo "loader bench: all runs passed"
