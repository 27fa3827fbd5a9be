{
  "top": "salu_bank",
  "files": [
    "build/eco/rtl/salu_pkg.sv",
    "build/eco/rtl/common/salu_regfile.sv",
    "build/eco/rtl/common/salu_clock_gate.sv",
    "build/eco/rtl/bank/*.sv"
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
      "build/eco/rtl/common/salu_program_ram.sv",
      "build/eco/rtl/common/salu_reset_sync.sv",
      "build/eco/rtl/top/*.sv",
      "build/eco/tb/salu_model.sv",
      "build/eco/tb/salu_tb.sv"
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
      "+test=latency +seed=1",
      "+test=sub_sat +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/salu_model.sv",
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