#!/usr/bin/env bash
# RTL lint and elaboration

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/top/lint}
top=trammel_gfs
failures=0

cd "$root" || exit 1
mkdir -p "$build"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "LINT FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  exit 1
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="512x64 256x16 256x32 64x64"
rtl=$(ls rtl/*.sv | tr '\n' ' ')

# Collect the kit models
kit_files="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v"
liberty_files=$cell_lib
for size in $macros; do
  kit_files="$kit_files $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  liberty_files="$liberty_files $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done
for file in $kit_files $liberty_files; do
  if [ ! -f "$file" ]; then
    echo "LINT FAIL: missing kit model $file"
    exit 1
  fi
done

# Keep the warnings to the project's own files
# The kit models are read as they are shipped, so their warnings are switched off by file.
cat >"$build/kit.vlt" <<EOF
\`verilator_config
lint_off -file "$sram_models/*"
lint_off -file "$cell_models/*"
lint_off -rule SPECIFYIGN -file "$cell_models/*"
EOF

# Lint with Verilator
echo "verilator: linting $(echo "$rtl" | wc -w) files, top $top"
if verilator --lint-only -Wall --timescale 1ns/1ps --top-module "$top" +define+FUNCTIONAL \
    "$build/kit.vlt" $kit_files $rtl >"$build/verilator.log" 2>&1; then
  echo "verilator: clean"
else
  grep -E '^%(Warning|Error)' "$build/verilator.log" | grep -v 'Exiting due to'
  echo "verilator: $(grep -c -E '^%(Warning|Error)-' "$build/verilator.log") findings, see $build/verilator.log"
  failures=$((failures + 1))
fi

# Elaborate with Yosys at every lane count
for lanes in 1 2 3; do
  log=$build/yosys_lanes$lanes.log
  script=""
  for lib in $liberty_files; do
    script="$script read_liberty -lib $lib;"
  done
  script="$script read_slang --top $top -G LANES=$lanes $rtl; hierarchy -check -top $top; proc; check -assert"
  if yosys -q -l "$log" -p "$script" >/dev/null 2>&1; then
    echo "yosys: LANES=$lanes elaborates"
  else
    grep -E 'ERROR|error:' "$log" | head -n 10
    echo "yosys: LANES=$lanes failed, see $log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "LINT FAIL: $failures of 4 steps failed"
  exit 1
fi
echo "LINT PASS"
