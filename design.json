{
  "top": "foix_hce",
  "files": [
    "rtl/hce_pkg.sv",
    "rtl/hce_sync.sv",
    "rtl/hce_reset_sync.sv",
    "rtl/hce_clock_gate.sv",
    "rtl/hce_sram_256x64.sv",
    "rtl/hce_sram_128x64.sv",
    "rtl/hce_region_decode.sv",
    "rtl/hce_payload_gen.sv",
    "rtl/hce_ingress.sv",
    "rtl/hce_egress.sv",
    "rtl/hce_agent.sv",
    "rtl/hce_arbiter.sv",
    "rtl/hce_dir_bank.sv",
    "rtl/hce_dir_pipe.sv",
    "rtl/hce_pending.sv",
    "rtl/hce_replay.sv",
    "rtl/hce_event_log.sv",
    "rtl/hce_checker.sv",
    "rtl/hce_config.sv",
    "rtl/hce_mgmt.sv",
    "rtl/foix_hce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "foix_hce_tb",
    "files": [
      "tb/hce_tb_pkg.sv",
      "tb/hce_ref_model.sv",
      "tb/hce_device_model.sv",
      "tb/hce_mgmt_driver.sv",
      "tb/foix_hce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=first_beat",
      "+test=regions",
      "+test=errors",
      "+test=agents",
      "+test=victims",
      "+test=replay",
      "+test=races",
      "+test=timeouts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/hce_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/foix_hce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_alternating_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "WB2AXIP addrdecode.v, Purpose section"
    ]
  }
}
