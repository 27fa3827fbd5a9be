{
  "top": "salu",
  "files": [
    "build/eco2/rtl/salu_pkg.sv",
    "build/eco2/rtl/common/*.sv",
    "build/eco2/rtl/bank/*.sv",
    "build/eco2/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salu_tb",
    "files": [
      "build/eco2/tb/salu_model.sv",
      "build/eco2/tb/salu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order +seed=1",
      "+test=arrays +seed=1",
      "+test=r1_gating +seed=1",
      "+test=control +seed=1",
      "+test=clear +seed=1",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=sub_sat +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/tb/salu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "salu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/salu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}