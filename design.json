{
  "top": "trammel_gfs",
  "files": [
    "rtl/tg_reset_sync.sv",
    "rtl/tg_clock_gate.sv",
    "rtl/tg_sram_512x64.sv",
    "rtl/tg_sram_256x16.sv",
    "rtl/tg_sram_256x32.sv",
    "rtl/tg_sram_64x64.sv",
    "rtl/tg_bank.sv",
    "rtl/tg_loader.sv",
    "rtl/tg_fetch.sv",
    "rtl/tg_lane_walker.sv",
    "rtl/tg_lane_project.sv",
    "rtl/tg_lane.sv",
    "rtl/tg_edge.sv",
    "rtl/tg_divider.sv",
    "rtl/tg_solver_multiplier.sv",
    "rtl/tg_solver_mac.sv",
    "rtl/tg_job_control.sv",
    "rtl/tg_solver.sv",
    "rtl/tg_outpack.sv",
    "rtl/tg_regs.sv",
    "rtl/trammel_gfs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "lite_clk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trammel_gfs_tb",
    "files": ["tb/trammel_gfs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=refine,flat_tiles", "+test=edges", "+test=degenerate",
                 "+test=backpressure,walk_cycles", "+test=registers", "+test=settings", "+test=reset_core",
                 "+test=reset_lite,lite_drop", "+test=reset_min", "+test=prio", "+test=rect"]
  },
  "spec": "doc/specification.rst",
  "model": "model/job.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trammel_gfs_func.sdc"]},
  "goal": {"figure": "bench_lane_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
