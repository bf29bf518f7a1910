{
  "top": "trig_tile",
  "files": [
    "rtl/trig_pkg.sv",
    "rtl/trig_clock_gate.sv",
    "rtl/trig_entry.sv",
    "rtl/trig_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.206,
      "target_ns": 6.206
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trig_tb",
    "files": [
      "rtl/trig_sync.sv",
      "rtl/trig_reset_sync.sv",
      "rtl/trig_handshake.sv",
      "rtl/trig_sram_2p.sv",
      "rtl/trig_sram_1p.sv",
      "rtl/trig_hub.sv",
      "rtl/trig_feeder.sv",
      "rtl/trig_merge.sv",
      "rtl/trig_table.sv",
      "rtl/trig_queue.sv",
      "rtl/trig_slice.sv",
      "rtl/trig_regs.sv",
      "rtl/trig_core_ctrl.sv",
      "rtl/trig_top.sv",
      "tb/trig_model.sv",
      "tb/trig_stimulus.sv",
      "tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +period_ns=6.206 +verilator+quiet",
      "+test=backpressure +seed=2 +period_ns=6.206 +verilator+quiet",
      "+test=table +seed=3 +period_ns=6.206 +verilator+quiet",
      "+test=apply +seed=4 +period_ns=6.206 +verilator+quiet",
      "+test=resets_traffic +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=6.206 +verilator+quiet",
      "+test=resets_apply +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +period_ns=6.206 +verilator+quiet",
      "+test=resets_table +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +period_ns=6.206 +verilator+quiet",
      "+test=resets_counter +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=6.206 +verilator+quiet",
      "+test=limits_decision +seed=9 +period_ns=6.206 +verilator+quiet",
      "+test=limits_merge +seed=10 +period_ns=6.206 +verilator+quiet",
      "+test=stale_claim +seed=11 +period_ns=6.206 +verilator+quiet",
      "+test=registers +seed=12 +period_ns=6.206 +verilator+quiet"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/trig_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trig_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
