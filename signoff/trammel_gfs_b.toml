include = ["signoff/trammel_gfs_b.limits.toml", "signoff/trammel_gfs.power.toml"]
design = "designs/trammel_gfs_b.json"

# Flat block of about 60,000 cells and 16 SRAMs: give every tool four times its usual time
patience = 4

# lite_clk is clk divided by two in functional mode, and both clocks run in phase from the tester while shifting
related_clocks = [["clk", "lite_clk"]]

# Port budgets that the specification leaves to the block
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[files]
# Revision B's RTL is revision A's with the patches in eco/ applied, built by make eco-sources and make synth-b
synth = "build/flow_b/synth.v"

# make eco-b rewires spare cells on revision A's routed database and writes these
odb = "build/flow_b/final.odb"
gds = "build/flow_b/final.gds"

# Metal-only change on revision A's routed database
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/trammel_gfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trammel_gfs_shift.sdc"]

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Interface bits that the block does not use
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, protection is ignored, and no writable register has a bit at data bit 7 or above bit 13, so those data bits and the upper byte strobes are unused"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after global placement and the chains are stitched from scan_in to scan_out there; the RTL leaves scan_in unread and scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "outside pins; tg_reset_sync samples each reset in its own domain, on assertion and on release, through three stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear pin straight from the port"
