{
  "top": "pws_slice",
  "files": [
    "rtl/pws_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/data_ram.sv",
    "rtl/pws_slice.sv",
    "rtl/slice_atomic.sv",
    "rtl/slice_intake.sv",
    "rtl/slice_notify_queue.sv",
    "rtl/slice_refill_queue.sv",
    "rtl/slice_tag_lookup.sv",
    "rtl/slice_wait_eval.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2048,
      "target_ns": 1.2048
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pws_engine_tb",
    "files": [
      "rtl/eng_axi.sv",
      "rtl/eng_chain_stage.sv",
      "rtl/eng_clkrst.sv",
      "rtl/eng_column.sv",
      "rtl/eng_csr.sv",
      "rtl/eng_generation.sv",
      "rtl/eng_host_if.sv",
      "rtl/eng_request_queue.sv",
      "rtl/eng_update_dist.sv",
      "rtl/pws_engine.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/pws_ref_model.sv",
      "tb/pws_host.sv",
      "tb/axi_lite_master.sv",
      "tb/pws_bench.sv",
      "tb/pws_engine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=allocate",
      "+test=snoop",
      "+test=gating",
      "+test=reset",
      "+test=axi",
      "+test=masked",
      "+test=counters",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pws_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pws_slice/config.mk",
    "sdc": [
      "constraints/pws_slice.sdc"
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
