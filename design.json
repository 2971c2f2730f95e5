{
  "top": "markhor_hpe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/generator.sv",
    "rtl/generator_lane.sv",
    "rtl/hop_pipeline.sv",
    "rtl/ingress_gearbox.sv",
    "rtl/loss_jitter.sv",
    "rtl/markhor_hpe.sv",
    "rtl/recirc_buffer.sv",
    "rtl/recirc_merge.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.06666,
      "target_ns": 1.06666
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_markhor_hpe",
    "files": [
      "tb/tb_markhor_hpe.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=paths,drops",
      "+test=backtoback",
      "+test=wrap",
      "+test=service",
      "+test=registers",
      "+test=scrub",
      "+test=resets",
      "+test=peer",
      "+test=burst",
      "+test=recirc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/markhor_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/markhor_hpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_visits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
