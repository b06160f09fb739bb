#!/usr/bin/env bash
# Lane and fetch unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
vectors=$build/vectors
mkdir -p "$build"

lane_sources=(
  "$root/rtl/tg_lane.sv" "$root/rtl/tg_lane_walker.sv" "$root/rtl/tg_lane_project.sv"
  "$root/rtl/tg_fetch.sv" "$root/rtl/tg_clock_gate.sv" "$root/rtl/tg_sram_256x16.sv"
)
kit_models=(
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
)
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TICKCOUNT --assert
  +define+FUNCTIONAL)

# Build the lane bench for one lane count
build_bench() {
  local lanes=$1
  local folder=$2
  shift 2
  echo "-- verilating $folder"
  verilator "${flags[@]}" -GLANES="$lanes" --top-module tg_lane_fetch_tb --Mdir "$build/$folder" -o sim \
    "$@" "${kit_models[@]}" "$root/tb/unit/tg_lane_fetch_tb.sv" \
    > "$build/$folder.log" 2>&1 || { cat "$build/$folder.log"; exit 1; }
}

cases_of() {
  ls -d "$vectors/lanes$1"/* | paste -sd, -
}

echo "== lane model against floating point"
python3 "$root/tb/unit/lane_accuracy.py"

echo "== lane vectors"
python3 "$root/tb/unit/lane_vectors.py" "$vectors"

echo "== projection bench"
verilator "${flags[@]}" --top-module tg_lane_project_tb --Mdir "$build/obj_project" -o sim \
  "$root/rtl/tg_lane_project.sv" "$root/tb/unit/tg_lane_project_tb.sv" \
  > "$build/obj_project.log" 2>&1 || { cat "$build/obj_project.log"; exit 1; }
"$build/obj_project/sim" +vectors="$vectors/projection/projection.hex" | tee "$build/project.log"
grep -q "^PASS projection bench" "$build/project.log"

for lanes in 2 1 3; do
  echo "== lane bench, LANES=$lanes"
  build_bench "$lanes" "obj_lanes$lanes" "${lane_sources[@]}"
  "$build/obj_lanes$lanes/sim" +cases="$(cases_of "$lanes")" | tee "$build/lanes$lanes.log"
  grep -q "^PASS lane bench" "$build/lanes$lanes.log"
done

# Corrupt one expected sample and make sure the bench notices
echo "== lane bench, corrupted model output must fail"
rm -rf "$build/corrupt"
cp -r "$vectors/lanes2/grid_plain" "$build/corrupt"
python3 - "$build/corrupt/expect_1.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
lines[7] = f"{int(lines[7], 16) ^ (1 << 20):020x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj_lanes2/sim" +cases="$build/corrupt" | tee "$build/corrupt.log" | grep -q "^PASS lane bench"; then
  echo "lane bench: FAIL, corrupted expectation passed"
  exit 1
fi
grep "ERROR" "$build/corrupt.log" | head -2
echo "lane bench: corrupted expectation rejected"

# Delay the module output by one cycle and make sure the latency assertion fires
echo "== lane bench, one extra cycle of latency must trip the assertion"
mkdir -p "$build/delayed"
python3 - "$root/rtl/tg_lane.sv" "$build/delayed/tg_lane.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
marker = "      module_valid <= valid_13 && walk_13;"
assert marker in text
text = text.replace(marker, "      module_valid <= valid_late && walk_13;")
anchor = "  logic [15:0] value;\n"
assert anchor in text
text = text.replace(anchor, "  logic valid_late;\n  always_ff @(posedge clk) valid_late <= valid_13;\n" + anchor)
open(sys.argv[2], "w").write(text)
PYTHON
build_bench 2 obj_delayed "$build/delayed/tg_lane.sv" "${lane_sources[@]:1}"
"$build/obj_delayed/sim" +cases="$vectors/lanes2/grid_plain" > "$build/delayed.log" 2>&1 || true
if ! grep -q "did not reach the module output" "$build/delayed.log"; then
  echo "lane bench: FAIL, latency assertion stayed silent"
  exit 1
fi
grep -m1 "Assertion failed" "$build/delayed.log"
echo "lane bench: latency assertion fired"

# Start lane 1 one cycle late and make sure the bench notices
echo "== lane bench, lanes starting apart must fail"
mkdir -p "$build/late"
python3 - "$root/rtl/tg_lane_walker.sv" "$build/late/tg_lane_walker.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
marker = "      default:       return 5'(LANES - 1);"
assert marker in text
open(sys.argv[2], "w").write(text.replace(marker, "      default:       return 5'(LANE);"))
PYTHON
build_bench 2 obj_late "$root/rtl/tg_lane.sv" "$build/late/tg_lane_walker.sv" "${lane_sources[@]:2}"
"$build/obj_late/sim" +cases="$vectors/lanes2/grid_plain" > "$build/late.log" 2>&1 || true
if ! grep -q "issued its first grid index" "$build/late.log"; then
  echo "lane bench: FAIL, late lane start passed"
  exit 1
fi
grep -m1 "issued its first grid index" "$build/late.log"
echo "lane bench: late lane start rejected"

echo "lane bench: all runs passed"
