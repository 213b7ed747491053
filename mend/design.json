{
  "top": "sdfec",
  "files": [
    "build/mend/src/rtl/reset_sync.sv",
    "build/mend/src/rtl/clock_gate.sv",
    "build/mend/src/rtl/ram_post.sv",
    "build/mend/src/rtl/ram_edge.sv",
    "build/mend/src/rtl/ram_check.sv",
    "build/mend/src/rtl/sdfec_chain.sv",
    "build/mend/src/rtl/sdfec_governor.sv",
    "build/mend/src/rtl/sdfec_axi.sv",
    "build/mend/src/rtl/sdfec_shift.sv",
    "build/mend/src/rtl/sdfec_lane.sv",
    "build/mend/src/rtl/sdfec_syndrome.sv",
    "build/mend/src/rtl/sdfec_ctrl.sv",
    "build/mend/src/rtl/sdfec_io.sv",
    "build/mend/src/rtl/sdfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
    "top": "sdfec_tb",
    "files": [
      "build/mend/src/tb/sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=governor +period_ns=0.833",
      "+test=edge16 +period_ns=0.833",
      "+test=chain +period_ns=0.833",
      "+test=framing +period_ns=0.833",
      "+test=backpressure +seed=1 +period_ns=0.833",
      "+test=backpressure +seed=2 +period_ns=0.833",
      "+test=reset_core +period_ns=0.833",
      "+test=reset_axi +period_ns=0.833",
      "+test=axi +period_ns=0.833",
      "+test=last_status +period_ns=0.833",
      "+test=freeze +period_ns=0.833"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mend/mend.mk",
    "sdc": [
      "grade/constraints/sdfec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A. U. de Lucena, Um estudo sobre a construção, desempenho e implementação em VHDL de códigos LDPC binários, irregulares e estruturados para aplicação em comunicações ópticas, UNICAMP, 2015, sections 2.1.2.1, 2.1.4.1 and 2.1.4.3"
    ]
  }
}
