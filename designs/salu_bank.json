{
  "top": "salu_bank",
  "files": [
    "rtl/salu_pkg.sv",
    "rtl/common/salu_regfile.sv",
    "rtl/common/salu_clock_gate.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "salu_tb",
    "files": [
      "rtl/common/salu_program_ram.sv",
      "rtl/common/salu_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/salu_model.sv",
      "tb/salu_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
      "+test=latency +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/salu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/salu_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}