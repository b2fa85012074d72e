{
  "top": "chroma_lane",
  "files": [
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/sram_256x32.sv",
    "build/metal/src/rtl/sram_256x64.sv",
    "build/metal/src/rtl/rf_32x46.sv",
    "build/metal/src/rtl/luma_ingest.sv",
    "build/metal/src/rtl/luma_downsample.sv",
    "build/metal/src/rtl/dsy_store.sv",
    "build/metal/src/rtl/mode_store.sv",
    "build/metal/src/rtl/above_store.sv",
    "build/metal/src/rtl/edge_store.sv",
    "build/metal/src/rtl/corner_store.sv",
    "build/metal/src/rtl/wb_port.sv",
    "build/metal/src/rtl/link_tx.sv",
    "build/metal/src/rtl/link_rx.sv",
    "build/metal/src/rtl/ctu_control.sv",
    "build/metal/src/rtl/fetch_pipe.sv",
    "build/metal/src/rtl/cclm_unit.sv",
    "build/metal/src/rtl/lane_bist.sv",
    "build/metal/src/rtl/chroma_lane.sv"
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
      "build/metal/src/rtl/sync_2ff.sv",
      "build/metal/src/rtl/reset_ctrl.sv",
      "build/metal/src/rtl/reg_target.sv",
      "build/metal/src/rtl/reg_file.sv",
      "build/metal/src/rtl/mbist_ctrl.sv",
      "build/metal/src/rtl/chroma_stage.sv",
      "build/metal/src/tb/models/macro_fault_pkg.v",
      "build/metal/src/model/chroma_lane_model_pkg.sv",
      "build/metal/src/model/chroma_stage_model_pkg.sv",
      "build/metal/src/tb/chroma_stage_stim_pkg.sv",
      "build/metal/src/tb/chroma_stage_tb.sv"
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
    "build/metal/src/model/chroma_lane_model_pkg.sv"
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
