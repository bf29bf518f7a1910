{
  "top": "trig_top",
  "files": [
    "build/trig_top_eco/src/rtl/trig_pkg.sv",
    "build/trig_top_eco/src/rtl/trig_sync.sv",
    "build/trig_top_eco/src/rtl/trig_reset_sync.sv",
    "build/trig_top_eco/src/rtl/trig_clock_gate.sv",
    "build/trig_top_eco/src/rtl/trig_handshake.sv",
    "build/trig_top_eco/src/rtl/trig_sram_2p.sv",
    "build/trig_top_eco/src/rtl/trig_sram_1p.sv",
    "build/trig_top_eco/src/rtl/trig_entry.sv",
    "build/trig_top_eco/src/rtl/trig_tile.sv",
    "build/trig_top_eco/src/rtl/trig_hub.sv",
    "build/trig_top_eco/src/rtl/trig_feeder.sv",
    "build/trig_top_eco/src/rtl/trig_merge.sv",
    "build/trig_top_eco/src/rtl/trig_table.sv",
    "build/trig_top_eco/src/rtl/trig_queue.sv",
    "build/trig_top_eco/src/rtl/trig_slice.sv",
    "build/trig_top_eco/src/rtl/trig_regs.sv",
    "build/trig_top_eco/src/rtl/trig_core_ctrl.sv",
    "build/trig_top_eco/src/rtl/trig_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trig_tb",
    "files": [
      "build/trig_top_eco/src/tb/trig_model.sv",
      "build/trig_top_eco/src/tb/trig_stimulus.sv",
      "build/trig_top_eco/src/tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=backpressure +seed=2 +verilator+quiet",
      "+test=table +seed=3 +verilator+quiet",
      "+test=apply +seed=4 +verilator+quiet",
      "+test=resets_traffic +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+test=resets_apply +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +verilator+quiet",
      "+test=resets_table +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet",
      "+test=resets_counter +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +verilator+quiet",
      "+test=limits_decision +seed=9 +verilator+quiet",
      "+test=limits_merge +seed=10 +verilator+quiet",
      "+test=stale_claim +seed=11 +verilator+quiet",
      "+test=registers +seed=12 +verilator+quiet"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/trig_top_eco/src/tb/trig_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "trig_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trig_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}