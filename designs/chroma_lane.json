{
  "top": "chroma_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/luma_ingest.sv",
    "rtl/luma_downsample.sv",
    "rtl/dsy_store.sv",
    "rtl/mode_store.sv",
    "rtl/above_store.sv",
    "rtl/edge_store.sv",
    "rtl/corner_store.sv",
    "rtl/wb_port.sv",
    "rtl/link_tx.sv",
    "rtl/link_rx.sv",
    "rtl/ctu_control.sv",
    "rtl/fetch_pipe.sv",
    "rtl/cclm_unit.sv",
    "rtl/lane_bist.sv",
    "rtl/chroma_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chroma_stage_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_ctrl.sv",
      "rtl/reg_target.sv",
      "rtl/reg_file.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/chroma_stage.sv",
      "tb/models/macro_fault_pkg.v",
      "model/chroma_lane_model_pkg.sv",
      "model/chroma_stage_model_pkg.sv",
      "tb/chroma_stage_stim_pkg.sv",
      "tb/chroma_stage_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist_faults +seed=2 +edge_faults",
      "+test=mbist_traffic +seed=3",
      "+test=resets +seed=4",
      "+test=reg_resets +seed=5",
      "+test=pictures +seed=6",
      "+test=backpressure +seed=7",
      "+test=blocks +seed=8",
      "+test=params +seed=9",
      "+test=ring +seed=10",
      "+test=modes +seed=11",
      "+test=mixed_order +seed=16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/chroma_lane_model_pkg.sv"
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chroma_lane/config.mk",
    "sdc": [
      "constraints/chroma_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
