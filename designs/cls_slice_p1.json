{
  "top": "cls_slice_p1",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/cls_cmd_core.sv",
    "rtl/cls_region.sv",
    "rtl/cls_update.sv",
    "rtl/cls_ahb.sv",
    "rtl/cls_dealer.sv",
    "rtl/cls_node_cut.sv",
    "rtl/cls_root.sv",
    "rtl/cls_node_read.sv",
    "rtl/cls_match_lane.sv",
    "rtl/cls_match.sv",
    "rtl/cls_bucket.sv",
    "rtl/cls_action.sv",
    "rtl/cls_pipe.sv",
    "rtl/cls_merge.sv",
    "rtl/cls_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "defines": {"CLS_SLICE_P1": "1"},
  "bench": {
    "top": "cls_slice_tb",
    "files": [
      "tb/cls_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/ahb_interconnect.sv",
      "tb/key_driver.sv",
      "tb/cls_scoreboard.sv",
      "tb/cls_slice_tb.sv"
    ],
    "inc": ["tb"],
    "defines": {"TB_LANES": "1"},
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=bucket_rmw", "+test=tree_updates", "+test=random_nodes",
                 "+test=cases", "+test=tree_shapes", "+test=core_reset", "+test=core_reset_handshake", "+test=fabric_reset",
                 "+test=bubbles", "+test=ahb_errors", "+test=memories"]
  },
  "spec": "doc/specification.rst",
  "model": "model/classify.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/cls_slice_func.sdc"]
  },
  "goal": {"figure": "throughput_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
