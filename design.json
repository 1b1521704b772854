{
  "top": "cde",
  "files": [
    "rtl/cde_sync.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_sram_32x46.sv",
    "rtl/cde_sram_64x256.sv",
    "rtl/cde_sram_256x32.sv",
    "rtl/cde_capture.sv",
    "rtl/cde_ifft_stage.sv",
    "rtl/cde_ifft.sv",
    "rtl/cde_envelope.sv",
    "rtl/cde_history.sv",
    "rtl/cde_upper_queue.sv",
    "rtl/cde_correlator.sv",
    "rtl/cde_lag_accum.sv",
    "rtl/cde_peak.sv",
    "rtl/cde_sweep_ctrl.sv",
    "rtl/cde_regs.sv",
    "rtl/cde_cfg_port.sv",
    "rtl/cde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "+test=resets +seed=31 +period_ns=0.7937",
      "+test=control +seed=32 +period_ns=0.7937"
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
