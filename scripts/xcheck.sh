#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

cd "$(dirname "$0")/.."
out=${BUILD_DIR:-build/bench/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Take the RTL from design.json, or every source of a folder given as the argument
if [ $# -gt 0 ]; then
  mapfile -t rtl < <(ls "$1"/*.sv)
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Stop on an empty or broken file list, since process substitution hides a failed listing
if [ ${#rtl[@]} -eq 0 ]; then
  echo "XCHECK FAIL: no RTL files found"
  exit 1
fi
for file in "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing RTL file $file"
    exit 1
  fi
done

cat > "$out/xcheck_tb.sv" <<'EOF'
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 8.51;
  localparam int CHECKED_CYCLES = 300;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic wvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;

  wire s_axis_pix_tready;
  wire corner_ready;
  wire [31:0] m_axis_mod_tdata;
  wire m_axis_mod_tvalid;
  wire m_axis_mod_tlast;
  wire m_axis_mod_tuser;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [7:0] scan_out;

  trammel_gfs dut (
    .clk(clk), .lite_clk(lite_clk), .rst_n(rst_n), .lite_rst_n(lite_rst_n),
    .s_axis_pix_tdata(64'h0), .s_axis_pix_tvalid(1'b0), .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_pix_tlast(1'b0),
    .corner_data(144'h0), .corner_valid(1'b0), .corner_ready(corner_ready),
    .m_axis_mod_tdata(m_axis_mod_tdata), .m_axis_mod_tvalid(m_axis_mod_tvalid), .m_axis_mod_tready(1'b1),
    .m_axis_mod_tlast(m_axis_mod_tlast), .m_axis_mod_tuser(m_axis_mod_tuser),
    .s_axil_awaddr(awaddr), .s_axil_awprot(3'b000), .s_axil_awvalid(awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(4'hF), .s_axil_wvalid(wvalid), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(araddr), .s_axil_arprot(3'b000), .s_axil_arvalid(arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b1),
    .irq(irq), .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Raise lite_clk on every second rising edge of clk
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    lite_clk = !lite_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  wire [18:0] controls = {s_axis_pix_tready, corner_ready, m_axis_mod_tvalid, m_axis_mod_tlast, m_axis_mod_tuser,
                          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, scan_out};
  bit checking = 1'b0;
  int checked = 0;

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axis_pix_tready)) names = {names, " s_axis_pix_tready"};
    if ($isunknown(corner_ready)) names = {names, " corner_ready"};
    if ($isunknown(m_axis_mod_tvalid)) names = {names, " m_axis_mod_tvalid"};
    if ($isunknown(m_axis_mod_tlast)) names = {names, " m_axis_mod_tlast"};
    if ($isunknown(m_axis_mod_tuser)) names = {names, " m_axis_mod_tuser"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // Check every control output at each falling edge of clk
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(controls)) begin
        $display("XCHECK FAIL: unknown control output after reset:%s (clk cycle %0d)", unknown_names(), checked);
        $finish;
      end
      checked = checked + 1;
    end
  end

  initial begin
    // Apply both resets with the clocks running
    // Both resets are synchronized on assertion as well, so the outputs are defined only from just
    // after the third lite_clk edge that samples lite_rst_n low.
    #1.0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    $display("xcheck: rst_n and lite_rst_n asserted");
    repeat (3) @(posedge lite_clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (10) @(negedge clk);
    while (lite_clk)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $display("xcheck: resets released");
    repeat (20) @(negedge clk);

    // Enable the block and read ID, which moves every ready and valid output once
    awaddr = 12'h004;
    wdata = 32'h1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) || lite_clk)
      @(negedge clk);
    @(negedge clk);
    while (lite_clk)
      @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    $display("xcheck: CTRL.ENABLE written");
    araddr = 12'h000;
    arvalid = 1'b1;
    while (s_axil_arready !== 1'b1 || lite_clk)
      @(negedge clk);
    @(negedge clk);
    while (lite_clk)
      @(negedge clk);
    arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1)
      @(negedge clk);
    if (s_axil_rdata !== 32'h5447_0001)
      $display("xcheck: note: ID reads %h", s_axil_rdata);
    $display("xcheck: ID read");

    while (checked < CHECKED_CYCLES)
      @(negedge clk);
    $display("xcheck: %0d clk cycles checked, s_axis_pix_tready %b, corner_ready %b", checked, s_axis_pix_tready,
             corner_ready);
    $display("XCHECK PASS");
    $finish;
  end

  // Stop a run that hangs on a handshake
  initial begin
    #(PERIOD_NS * 5000);
    $display("XCHECK FAIL: time-out, the register port never answered");
    $finish;
  end

endmodule
EOF

# Compile with the kit models of the SRAM macros and the clock gate cell
echo "xcheck: compiling ${#rtl[@]} RTL files with Icarus Verilog"
if ! iverilog -g2012 -gno-specify -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "${rtl[@]}" "$out/xcheck_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v "ifnone\|sorry: constant selects" "$out/compile.log" | head -10
  echo "XCHECK FAIL: the RTL does not compile with Icarus Verilog, see $out/compile.log"
  exit 1
fi

# Run and read the verdict
echo "xcheck: running"
timeout 300 vvp -n "$out/xcheck.vvp" | tee "$out/run.log" | grep -v "^VCD\|\$finish called"
grep -q "^XCHECK PASS" "$out/run.log"
