{
  "top": "spf_stripe",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/spf_clock_gate.sv",
    "rtl/spf_stripe_xbar.sv",
    "rtl/spf_stripe_alu.sv",
    "rtl/spf_stripe_mul.sv",
    "rtl/spf_stripe_ctx.sv",
    "rtl/spf_stripe_pe.sv",
    "rtl/spf_stripe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.813, "target_ns": 0.813}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "spf_stripe_tb",
    "files": ["tb/spf_stripe_tb.sv"],
    "inc": [],
    "data": ["tests/cases/stripe"],
    "seconds": 10,
    "plusargs": [
      "+test=latency +period_ns=0.813",
      "+test=opcodes +period_ns=0.813",
      "+test=predicate +period_ns=0.813",
      "+test=skip +period_ns=0.813",
      "+test=contexts +period_ns=0.813",
      "+test=slots +period_ns=0.813",
      "+test=config_chain +period_ns=0.813",
      "+test=reset +period_ns=0.813",
      "+test=random +seed=1 +period_ns=0.813",
      "+test=random +seed=2 +period_ns=0.813",
      "+test=random +seed=3 +period_ns=0.813",
      "+test=random +seed=4 +period_ns=0.813"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spf_stripe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/spf_stripe/block.mk", "sdc": ["constraints/spf_stripe_func.sdc"]},
  "goal": {"figure": "bench_max_stripe_latency_cycles", "claimed": 5},
  "lineage": {"kind": "own", "documents": []}
}
