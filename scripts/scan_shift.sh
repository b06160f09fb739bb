#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

netlist=${1:-}
if [ -n "$netlist" ]; then
  netlist=$(realpath -m "$netlist")
fi
cd "$(dirname "$0")/.."
netlist=${netlist:-build/flow/final.v}
out=${BUILD_DIR:-build/scan}
top=trammel_gfs
chain_clocks="clk clk clk clk clk clk clk lite_clk"
start=$(date +%s)

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Check the tools, the kit and the netlist
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not point at the IHP SG13G2 kit"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in 512x64 256x16 256x32 64x64; do
  sram_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
for file in "$liberty" "${sram_models[@]}"; do
  [ -f "$file" ] || fail "missing kit file $file"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/scan_chains.svh" "$out/sim.log"
echo "scan: netlist $netlist, build folder $out"

# Trace the chains
echo "scan: tracing the chains"
python3 scripts/scan_chains.py "$netlist" --liberty "$liberty" --top "$top" --clocks "$chain_clocks" \
  --chains "$out/chains.txt" --include "$out/scan_chains.svh" \
  --bench-ports "clk lite_clk rst_n lite_rst_n scan_en test_mode scan_in scan_out" \
  || fail "the chains of $netlist could not be traced"

# Build the cell models from Liberty
# Yosys leaves out the clock gates, whose Liberty model is a state table, so they are written here.
echo "scan: writing cell models from $(basename "$liberty")"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "yosys could not read $liberty, see $out/cells.log"
cat > "$out/clock_gates.v" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Write the testbench
cat > "$out/scan_shift_tb.sv" <<'EOF'
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 24;
  localparam int PHASES = 4;
  localparam int EXCERPT = 48;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  trammel_gfs dut (.*);

  // Run both clocks in phase
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    lite_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    lite_clk = 1'b0;
  end

  function automatic string phase_name(int phase);
    case (phase)
      0: return "zeros flush";
      1: return "ones flush";
      2: return "random pattern";
      default: return "closing zeros flush";
    endcase
  endfunction

  int longest;
  int cycles_per_phase;
  int total;
  bit sent [CHAINS][];
  bit seen [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  logic [31:0] state [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    cycles_per_phase = longest + MARGIN;
    total = PHASES * cycles_per_phase;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[total];
      seen[chain] = new[total];
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    $display("scan_shift_tb: %0d chains, longest %0d, %0d cycles per phase at %0.1f ns", CHAINS, longest,
             cycles_per_phase, PERIOD_NS);

    // Compare at each falling edge, then drive the next bit
    for (int cycle = 0; cycle < total; cycle++) begin
      int phase;
      phase = cycle / cycles_per_phase;
      @(negedge clk);
      if (cycle % cycles_per_phase == 0)
        $display("scan_shift_tb: cycle %0d, %s", cycle, phase_name(phase));
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
        case (phase)
          1: value = 1'b1;
          2: begin
            state[chain] ^= state[chain] << 13;
            state[chain] ^= state[chain] >> 17;
            state[chain] ^= state[chain] << 5;
            value = state[chain][0];
          end
          default: value = 1'b0;
        endcase
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end
    end

    // Show the start of each random pattern beside what came out
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string pattern_in;
      string pattern_out;
      string polarity;
      pattern_in = "";
      pattern_out = "";
      polarity = INVERTED[chain] ? "inverted" : "as sent";
      for (int bit_index = 0; bit_index < EXCERPT; bit_index++) begin
        pattern_in = {pattern_in, sent[chain][2 * cycles_per_phase + bit_index] ? "1" : "0"};
        pattern_out = {pattern_out, seen[chain][2 * cycles_per_phase + bit_index + LENGTH[chain]] ? "1" : "0"};
      end
      $display("scan_shift_tb: chain %0d in  %s", chain, pattern_in);
      $display("scan_shift_tb: chain %0d out %s (%0d cycles later, %s)", chain, pattern_out, LENGTH[chain],
               polarity);
      if (mismatches[chain] == 0) begin
        $display("scan_shift_tb: chain %0d passes, %0d bits compared", chain, checked[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d FAILS, %0d of %0d bits differ, first at cycle %0d in the %s", chain,
                 mismatches[chain], checked[chain], first_miss[chain],
                 phase_name(first_miss[chain] / cycles_per_phase));
        failed++;
      end
    end
    if (failed == 0)
      $display("scan_shift_tb: every chain matches");
    else
      $display("scan_shift_tb: %0d of %0d chains differ", failed, CHAINS);
    $finish;
  end

endmodule
EOF

# Build the simulation
echo "scan: building with Verilator"
build_start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --x-assign unique --x-initial unique \
  --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift -I"$out" \
  "${sram_models[@]}" "$out/cells.v" "$out/clock_gates.v" "$netlist" "$out/scan_shift_tb.sv" \
  > "$out/build.log" 2>&1 || {
    grep -m 5 "%Error" "$out/build.log" || tail -5 "$out/build.log"
    fail "the build failed, see $out/build.log"
  }
echo "scan: built in $(( $(date +%s) - build_start )) s"

# Shift from a random start state
echo "scan: shifting"
status=0
timeout 600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+11 > "$out/sim.log" 2>&1 || status=$?
grep '^scan_shift_tb: ' "$out/sim.log"
[ "$status" = 0 ] || fail "the simulation stopped with status $status, see $out/sim.log"
grep -q '^scan_shift_tb: every chain matches$' "$out/sim.log" || fail "some chains did not shift the pattern through"
echo "scan: done in $(( $(date +%s) - start )) s"
echo "SCAN PASS"
