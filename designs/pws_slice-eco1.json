{
  "top": "pws_slice",
  "files": [
    "build/eco1/source/rtl/pws_pkg.sv",
    "build/eco1/source/rtl/clock_gate.sv",
    "build/eco1/source/rtl/data_ram.sv",
    "build/eco1/source/rtl/pws_slice.sv",
    "build/eco1/source/rtl/slice_atomic.sv",
    "build/eco1/source/rtl/slice_intake.sv",
    "build/eco1/source/rtl/slice_notify_queue.sv",
    "build/eco1/source/rtl/slice_refill_queue.sv",
    "build/eco1/source/rtl/slice_tag_lookup.sv",
    "build/eco1/source/rtl/slice_wait_eval.sv",
    "build/eco1/source/rtl/sync_bit.sv",
    "build/eco1/source/rtl/tag_ram.sv"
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
      "build/eco1/source/rtl/eng_axi.sv",
      "build/eco1/source/rtl/eng_chain_stage.sv",
      "build/eco1/source/rtl/eng_clkrst.sv",
      "build/eco1/source/rtl/eng_column.sv",
      "build/eco1/source/rtl/eng_csr.sv",
      "build/eco1/source/rtl/eng_generation.sv",
      "build/eco1/source/rtl/eng_host_if.sv",
      "build/eco1/source/rtl/eng_request_queue.sv",
      "build/eco1/source/rtl/eng_update_dist.sv",
      "build/eco1/source/rtl/pws_engine.sv",
      "build/eco1/source/tb/models/fakeram_256x64.sv",
      "build/eco1/source/tb/models/fakeram_256x128.sv",
      "build/eco1/source/tb/pws_ref_model.sv",
      "build/eco1/source/tb/pws_host.sv",
      "build/eco1/source/tb/axi_lite_master.sv",
      "build/eco1/source/tb/pws_bench.sv",
      "build/eco1/source/tb/pws_engine_tb.sv"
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
  "model": "build/eco1/source/tb/pws_ref_model.sv",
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
