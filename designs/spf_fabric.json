{
  "top": "spf_fabric",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/spf_clock_gate.sv",
    "rtl/spf_stripe_xbar.sv",
    "rtl/spf_stripe_alu.sv",
    "rtl/spf_stripe_mul.sv",
    "rtl/spf_stripe_ctx.sv",
    "rtl/spf_stripe_pe.sv",
    "rtl/spf_stripe.sv",
    "rtl/spf_reset_sync.sv",
    "rtl/spf_sram_2p_64x64.sv",
    "rtl/spf_sram_1p_256x64.sv",
    "rtl/spf_fabric_inbuf.sv",
    "rtl/spf_fabric_parser.sv",
    "rtl/spf_fabric_skip.sv",
    "rtl/spf_fabric_feeder.sv",
    "rtl/spf_fabric_loader.sv",
    "rtl/spf_fabric_ctl_chain.sv",
    "rtl/spf_fabric_credit_stage.sv",
    "rtl/spf_fabric_outbuf.sv",
    "rtl/spf_fabric_ackq.sv",
    "rtl/spf_fabric_drain.sv",
    "rtl/spf_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.813,
      "target_ns": 0.813
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spf_fabric_tb",
    "files": [
      "tb/spf_fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fabric"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=0.813",
      "+test=skip +period_ns=0.813",
      "+test=store_overwrite +period_ns=0.813",
      "+test=acks +period_ns=0.813",
      "+test=tready +period_ns=0.813",
      "+test=select +period_ns=0.813",
      "+test=malformed +period_ns=0.813",
      "+test=reset +period_ns=0.813",
      "+test=reset_pulse +period_ns=0.813",
      "+test=datapath +period_ns=0.813",
      "+test=random_1 +period_ns=0.813",
      "+test=random_2 +period_ns=0.813"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spf_fabric_model.py",
  "macros": [
    "spf_stripe",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spf_fabric/block.mk",
    "sdc": [
      "constraints/spf_fabric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
