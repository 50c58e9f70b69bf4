{
  "top": "torus_ingress",
  "files": [
    "rtl/ingress_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/route_decode.sv",
    "rtl/route_class.sv",
    "rtl/link_rx.sv",
    "rtl/head_staging.sv",
    "rtl/flit_buffer.sv",
    "rtl/vc_allocator.sv",
    "rtl/xbar_tx.sv",
    "rtl/data_slice.sv",
    "rtl/csr_block.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/torus_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "clk_axi",
      "period_ns": 1.939394,
      "target_ns": 1.939394
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "torus_ingress_tb",
    "files": [
      "tb/torus_tb_pkg.sv",
      "tb/link_agent.sv",
      "tb/ingress_ref_model.sv",
      "tb/output_model.sv",
      "tb/axi_lite_master.sv",
      "tb/torus_ingress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency+wanted_at_grant+takeover+rowlim_write",
      "+test=credit",
      "+test=contention",
      "+test=routing+dateline+held_route+raw_held_route+raw_held_size",
      "+test=reset",
      "+test=config+request_enable",
      "+test=registers",
      "+test=errors",
      "+test=mixed +seed=2",
      "+test=stage"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/torus_ingress_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
