{
  "top": "vfpu_slot",
  "files": [
    "build/eco/src/rtl/vfpu_pkg.sv",
    "build/eco/src/rtl/common/vfpu_icg.sv",
    "build/eco/src/rtl/lane/vfpu_adder.sv",
    "build/eco/src/rtl/lane/vfpu_cfma.sv",
    "build/eco/src/rtl/lane/vfpu_lane.sv",
    "build/eco/src/rtl/lane/vfpu_lzc.sv",
    "build/eco/src/rtl/lane/vfpu_mul24.sv",
    "build/eco/src/rtl/lane/vfpu_mul_c32.sv",
    "build/eco/src/rtl/lane/vfpu_mul_c42.sv",
    "build/eco/src/rtl/lane/vfpu_mul_row32.sv",
    "build/eco/src/rtl/lane/vfpu_mul_row42.sv",
    "build/eco/src/rtl/lane/vfpu_regfile.sv",
    "build/eco/src/rtl/lane/vfpu_round.sv",
    "build/eco/src/rtl/lane/vfpu_shr.sv",
    "build/eco/src/rtl/lane/vfpu_sum3.sv",
    "build/eco/src/rtl/top/vfpu_collect.sv",
    "build/eco/src/rtl/top/vfpu_csr.sv",
    "build/eco/src/rtl/top/vfpu_issue.sv",
    "build/eco/src/rtl/top/vfpu_loadport.sv",
    "build/eco/src/rtl/top/vfpu_reset.sv",
    "build/eco/src/rtl/top/vfpu_slot.sv",
    "build/eco/src/rtl/top/vfpu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vfpu_tb",
    "files": [
      "build/eco/src/tb/vfpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=protocol +cases=build/eco/src/tests/cases",
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=r1_exact +cases=build/eco/src/tests/cases",
      "+test=fp32_random +cases=build/eco/src/tests/cases",
      "+test=fp16_random +cases=build/eco/src/tests/cases",
      "+test=backtoback +cases=build/eco/src/tests/cases",
      "+test=xform +cases=build/eco/src/tests/cases",
      "+test=network +cases=build/eco/src/tests/cases",
      "+test=collisions +cases=build/eco/src/tests/cases",
      "+test=flags +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=axi_reset +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/vfpu_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/src/rtl/macro_models/fakeregfile_64x64.sv"
    },
    {
      "name": "vfpu_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vfpu_slot.func.sdc"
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
