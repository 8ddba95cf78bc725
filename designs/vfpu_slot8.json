{
  "top": "vfpu_slot",
  "files": [
    "build/slot8/src/rtl/vfpu_pkg.sv",
    "build/slot8/src/rtl/common/vfpu_icg.sv",
    "build/slot8/src/rtl/lane/vfpu_adder.sv",
    "build/slot8/src/rtl/lane/vfpu_cfma.sv",
    "build/slot8/src/rtl/lane/vfpu_lane.sv",
    "build/slot8/src/rtl/lane/vfpu_lzc.sv",
    "build/slot8/src/rtl/lane/vfpu_mul24.sv",
    "build/slot8/src/rtl/lane/vfpu_mul_c32.sv",
    "build/slot8/src/rtl/lane/vfpu_mul_c42.sv",
    "build/slot8/src/rtl/lane/vfpu_mul_row32.sv",
    "build/slot8/src/rtl/lane/vfpu_mul_row42.sv",
    "build/slot8/src/rtl/lane/vfpu_regfile.sv",
    "build/slot8/src/rtl/lane/vfpu_round.sv",
    "build/slot8/src/rtl/lane/vfpu_shr.sv",
    "build/slot8/src/rtl/lane/vfpu_sum3.sv",
    "build/slot8/src/rtl/top/vfpu_collect.sv",
    "build/slot8/src/rtl/top/vfpu_csr.sv",
    "build/slot8/src/rtl/top/vfpu_issue.sv",
    "build/slot8/src/rtl/top/vfpu_loadport.sv",
    "build/slot8/src/rtl/top/vfpu_reset.sv",
    "build/slot8/src/rtl/top/vfpu_slot.sv",
    "build/slot8/src/rtl/top/vfpu_xbar.sv"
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
      "build/slot8/src/tb/vfpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/slot8/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=protocol +cases=build/slot8/src/tests/cases",
      "+test=workload +cases=build/slot8/src/tests/cases",
      "+test=r1_exact +cases=build/slot8/src/tests/cases",
      "+test=fp32_random +cases=build/slot8/src/tests/cases",
      "+test=fp16_random +cases=build/slot8/src/tests/cases",
      "+test=backtoback +cases=build/slot8/src/tests/cases",
      "+test=xform +cases=build/slot8/src/tests/cases",
      "+test=network +cases=build/slot8/src/tests/cases",
      "+test=collisions +cases=build/slot8/src/tests/cases",
      "+test=flags +cases=build/slot8/src/tests/cases",
      "+test=core_reset +cases=build/slot8/src/tests/cases",
      "+test=axi_reset +cases=build/slot8/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/slot8/src/model/vfpu_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "build/slot8/src/rtl/macro_models/fakeregfile_64x64.sv"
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
