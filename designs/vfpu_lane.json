{
  "top": "vfpu_lane",
  "files": [
    "rtl/common/vfpu_icg.sv",
    "rtl/lane/vfpu_adder.sv",
    "rtl/lane/vfpu_cfma.sv",
    "rtl/lane/vfpu_lane.sv",
    "rtl/lane/vfpu_lzc.sv",
    "rtl/lane/vfpu_mul24.sv",
    "rtl/lane/vfpu_mul_c32.sv",
    "rtl/lane/vfpu_mul_c42.sv",
    "rtl/lane/vfpu_mul_row32.sv",
    "rtl/lane/vfpu_mul_row42.sv",
    "rtl/lane/vfpu_regfile.sv",
    "rtl/lane/vfpu_round.sv",
    "rtl/lane/vfpu_shr.sv",
    "rtl/lane/vfpu_sum3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vfpu_tb",
    "files": [
      "rtl/vfpu_pkg.sv",
      "rtl/top/vfpu_collect.sv",
      "rtl/top/vfpu_csr.sv",
      "rtl/top/vfpu_issue.sv",
      "rtl/top/vfpu_loadport.sv",
      "rtl/top/vfpu_reset.sv",
      "rtl/top/vfpu_slot.sv",
      "rtl/top/vfpu_xbar.sv",
      "tb/vfpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=protocol",
      "+test=workload",
      "+test=r1_exact",
      "+test=fp32_random",
      "+test=fp16_random",
      "+test=backtoback",
      "+test=xform",
      "+test=network",
      "+test=collisions",
      "+test=flags",
      "+test=core_reset",
      "+test=axi_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vfpu_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/macro_models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vfpu_lane.func.sdc"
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
