{
  "top": "cde",
  "files": [
    "build/l64/rtl/cde_sync.sv",
    "build/l64/rtl/cde_reset_sync.sv",
    "build/l64/rtl/cde_clock_gate.sv",
    "build/l64/rtl/cde_sram_32x46.sv",
    "build/l64/rtl/cde_sram_64x256.sv",
    "build/l64/rtl/cde_sram_256x32.sv",
    "build/l64/rtl/cde_capture.sv",
    "build/l64/rtl/cde_ifft_stage.sv",
    "build/l64/rtl/cde_ifft.sv",
    "build/l64/rtl/cde_envelope.sv",
    "build/l64/rtl/cde_history.sv",
    "build/l64/rtl/cde_upper_queue.sv",
    "build/l64/rtl/cde_correlator.sv",
    "build/l64/rtl/cde_lag_accum.sv",
    "build/l64/rtl/cde_peak.sv",
    "build/l64/rtl/cde_sweep_ctrl.sv",
    "build/l64/rtl/cde_regs.sv",
    "build/l64/rtl/cde_cfg_port.sv",
    "build/l64/rtl/cde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peaks +seed=2",
      "+test=formats +seed=3",
      "+test=framing +seed=4",
      "+test=gaps +seed=5",
      "+test=control +seed=6",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2",
      "+test=control +seed=9 +period_ns=20",
      "+test=lag_banks +seed=10",
      "+test=lag_banks +seed=11 +cases=tests/cases/repeat4",
      "+test=stopped_results +seed=17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cde_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cde_func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
