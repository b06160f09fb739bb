#!/usr/bin/env bash
# Output packer and register unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/unit}
jobs=${JOBS:-4}
failures=0

mkdir -p "$build"
cd "$root" || exit 1

# Build one bench
build_bench() {
  local name=$1 top=$2
  shift 2
  echo "building $name"
  if ! verilator --binary --timing -j "$jobs" --assert --timescale 1ns/1ps --top-module "$top" \
      -Mdir "$build/$name" -o "$top" "$@" >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run a bench that must pass
expect_pass() {
  local name=$1 binary=$2
  shift 2
  local log=$build/$name.log
  "$binary" "$@" >"$log" 2>&1
  if [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)" = "PASS" ]; then
    echo "pass $name"
  else
    echo "FAIL $name, see $log"
    grep -E 'ERROR|Error|FAIL' "$log" | head -n 5
    failures=$((failures + 1))
  fi
}

# Run a bench with a planted fault that must fail
expect_fail() {
  local name=$1 binary=$2
  shift 2
  local log=$build/$name.log
  "$binary" "$@" >"$log" 2>&1
  if grep -q -E 'ERROR|%Error|^FAIL' "$log" && [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)" != "PASS" ]; then
    echo "pass $name (caught: $(grep -m 1 -E 'ERROR|%Error' "$log" | sed 's/^ *//' | cut -c 1-100))"
  else
    echo "FAIL $name: the planted fault went unnoticed, see $log"
    failures=$((failures + 1))
  fi
}

# Check the output packer at every lane count
for lanes in 1 2 3; do
  if build_bench "outpack_lanes$lanes" tg_outpack_tb -GLANES=$lanes rtl/tg_outpack.sv tb/unit/tg_outpack_tb.sv; then
    for seed in 1 2 3; do
      expect_pass "outpack_lanes${lanes}_seed$seed" "$build/outpack_lanes$lanes/tg_outpack_tb" +verilator+seed+$seed
    done
  fi
done

# Plant faults in the output packer bench
expect_fail "outpack_row_limit_ignored" "$build/outpack_lanes2/tg_outpack_tb" +inject=limit
expect_fail "outpack_flipped_bit" "$build/outpack_lanes2/tg_outpack_tb" +inject=data

# Check the register block
# Keep each process in one C++ function, because Verilator 5.046 otherwise splits the long initial
# block between a fork and its join and fails to compile it.
if build_bench regs tg_regs_tb --output-split-cfuncs 0 rtl/tg_reset_sync.sv rtl/tg_regs.sv tb/unit/tg_regs_tb.sv; then
  for seed in 1 2; do
    expect_pass "regs_seed$seed" "$build/regs/tg_regs_tb" +verilator+seed+$seed
  done
  expect_fail "regs_unstrobed_write" "$build/regs/tg_regs_tb" +inject=strobe
fi

if [ "$failures" -ne 0 ]; then
  echo "UNITS FAIL: $failures failures"
  exit 1
fi
echo "UNITS PASS"
