{
  "top": "fbrx",
  "files": [
    "rtl/fbrx_sync.sv",
    "rtl/fbrx_reset_sync.sv",
    "rtl/fbrx_clock_gate.sv",
    "rtl/fbrx_sram_1024x64.sv",
    "rtl/fbrx_sram_1024x32.sv",
    "rtl/fbrx_sram_512x32.sv",
    "rtl/fbrx_sram_256x32.sv",
    "rtl/fbrx_cordic.sv",
    "rtl/fbrx_pilot.sv",
    "rtl/fbrx_ring.sv",
    "rtl/fbrx_regs.sv",
    "rtl/fbrx_intake.sv",
    "rtl/fbrx_coef.sv",
    "rtl/fbrx_lane.sv",
    "rtl/fbrx_seq.sv",
    "rtl/fbrx_out.sv",
    "rtl/fbrx.sv"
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
      "tb/fbrx_ring_host.sv",
      "tb/fbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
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
  "model": "model/fbrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fbrx_func.sdc"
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
