{
  "top": "fbrx",
  "files": [
    "build/fbrx13/rtl/fbrx_sync.sv",
    "build/fbrx13/rtl/fbrx_reset_sync.sv",
    "build/fbrx13/rtl/fbrx_reset_sample.sv",
    "build/fbrx13/rtl/fbrx_clock_gate.sv",
    "build/fbrx13/rtl/fbrx_sram_1024x64.sv",
    "build/fbrx13/rtl/fbrx_sram_1024x32.sv",
    "build/fbrx13/rtl/fbrx_sram_512x32.sv",
    "build/fbrx13/rtl/fbrx_sram_256x32.sv",
    "build/fbrx13/rtl/fbrx_cordic.sv",
    "build/fbrx13/rtl/fbrx_pilot.sv",
    "build/fbrx13/rtl/fbrx_ring.sv",
    "build/fbrx13/rtl/fbrx_regs.sv",
    "build/fbrx13/rtl/fbrx_intake.sv",
    "build/fbrx13/rtl/fbrx_coef.sv",
    "build/fbrx13/rtl/fbrx_lane.sv",
    "build/fbrx13/rtl/fbrx_seq.sv",
    "build/fbrx13/rtl/fbrx_out.sv",
    "build/fbrx13/rtl/fbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbrx_tb",
    "files": [
      "build/fbrx13/tb/fbrx_ring_host.sv",
      "build/fbrx13/tb/fbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fbrx13/tests/cases"
    ],
    "seconds": 21,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +ready=always",
      "+case=workload +ready=random +seed=1",
      "+case=burst +ready=wait_valid",
      "+case=mixed48 +figure=mixed_cycles",
      "+case=mixed8",
      "+case=rearm",
      "+case=rearm +ready=random +seed=3",
      "+case=ringstall +ready=hold_low_3000 +stalled_accesses=1",
      "+case=malformed",
      "+case=resets +seed=2",
      "+case=resets +seed=7 +bypass=4",
      "+case=longstall +ready=hold_low_30000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fbrx13/model/fbrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "fbrx13/config.mk",
    "sdc": [
      "constraints/1.3/fbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Frequency Recovery and Receiver Design Issues in FBMC Wireless Systems"
    ]
  }
}
